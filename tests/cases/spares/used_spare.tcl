# A spare used correctly, which must pass with one cell used.
source tests/cases/spares/use_mux2.tcl
