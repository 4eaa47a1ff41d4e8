"""Copies a DEF with REVISION bit 4's tie cell changed to the other kind, as a metal change that forgot its bit would leave it."""
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as layout:
    text = layout.read()
old = r"u_config.g_revision\[4\].u_tie.g_high.u_cell TIEHIx1_ASAP7_75t_R"
if text.count(old) != 1:
    sys.exit(f"revision_tie_swapped: bit 4's TIEHI cell not found once in {source}")
with open(target, "w") as layout:
    layout.write(text.replace(old, r"u_config.g_revision[4].u_tie.g_high.u_cell TIELOx1_ASAP7_75t_R".replace("[", "\\[").replace("]", "\\]")))
