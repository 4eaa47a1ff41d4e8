PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis: gatesyn runs tools/synth.tcl, which writes dmu.v and its stages
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC)
UNIT_SYNTHESIZE = gatesyn --run-record $(UNIT_OUT)/run.json $(CURDIR)/tools/synth_units.tcl $(UNIT_OUT) $(SDC_FUNC)

# layout: laypnr runs the flow's OpenROAD scripts, and sources the hooks for
# its own settings
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS
LAYOUT = laypnr -exit

# drawing: OpenROAD draws the pictures, since laypnr has no image writer
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit

# equivalence: gatesyn writes the reference, eqcheck proves the netlist
EQUIVALENCE = tools/equiv.sh
