"""REVISION's bits in a layout: each from its own tie cell of the value's kind, driving its own net."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--package", default="rtl/dmu_pkg.sv")
args = parser.parse_args()

fields = {}
with open(args.package) as package:
    for line in package:
        match = re.search(r"localparam logic \[3:0\] (REVISION_MAJOR|REVISION_MINOR) = 4'd(\d+);", line)
        if match:
            fields[match.group(1)] = int(match.group(2))
if set(fields) != {"REVISION_MAJOR", "REVISION_MINOR"}:
    sys.exit(f"check_revision_ties: no REVISION_MAJOR and REVISION_MINOR in {args.package}")
value = fields["REVISION_MAJOR"] << 4 | fields["REVISION_MINOR"]

with open(args.def_path) as layout:
    text = layout.read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("END NETS")]

cells = {}
for match in re.finditer(r"- u_config\.g_revision\\\[(\d)\\\]\.u_tie\.g_(high|low)\.u_cell (\S+) \+ (PLACED|FIXED)", components):
    cells.setdefault(int(match.group(1)), []).append((match.group(2), match.group(3)))

failures = []
for bit in range(8):
    want = "high" if value >> bit & 1 else "low"
    master = "TIEHIx1_ASAP7_75t_R" if want == "high" else "TIELOx1_ASAP7_75t_R"
    found = cells.get(bit, [])
    if len(found) != 1:
        failures.append(f"bit {bit}: {len(found)} tie cells, expected 1")
        continue
    kind, cell_master = found[0]
    if kind != want or cell_master != master:
        failures.append(f"bit {bit}: {cell_master} ({kind}), expected {master} for 0x{value:02X}")
        continue
    pin = "H" if want == "high" else "L"
    instance = f"u_config.g_revision\\[{bit}\\].u_tie.g_{want}.u_cell"
    drives = [net for net in re.split(r"\n    - ", nets)
              if f"( {instance} {pin} )" in net]
    if len(drives) != 1:
        failures.append(f"bit {bit}: its tie cell drives {len(drives)} nets")
        continue
    loads = re.findall(r"\( (\S+) (\S+) \)", drives[0].split("+", 1)[0])
    others = [(inst, p) for inst, p in loads if inst != instance]
    if not others:
        failures.append(f"bit {bit}: the tie cell's net reaches no pin")
    ties = [inst for inst, p in others if "u_tie" in inst or inst.startswith("spare_")]
    if ties:
        failures.append(f"bit {bit}: the net also holds {ties[0]}")
    print(f"revision: bit {bit} {cell_master} drives {len(others)} pin(s) on its own net")

for failure in failures:
    print(f"REVISION TIES FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"REVISION TIES PASS: 8 tie cells give 0x{value:02X}")
