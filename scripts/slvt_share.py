# SLVT share of the standard cells

import re
import sys

LIMIT_PCT = 25.0

# Standard cells of the kit end in the threshold flavour. Taps, fill and decaps have no function, so
# they are left out of the count, and so are the macros.
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
NO_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1")


def masters_of_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise SystemExit(f"slvt share: expected one flat module in {path}, found {len(modules)}")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    masters = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if match is None:
            raise SystemExit(f"slvt share: cannot parse the statement '{statement[:80]}' in {path}")
        masters.append(match.group(1))
    return masters


def masters_of_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                masters.append(words[2])
    if declared is None or declared != len(masters):
        raise SystemExit(f"slvt share: read {len(masters)} components of {declared} declared in {path}")
    return masters


# Read the masters
path = sys.argv[1]
print(f"slvt share: reading {path}")
try:
    masters = masters_of_def(path) if path.endswith(".def") else masters_of_netlist(path)
except OSError as error:
    raise SystemExit(f"slvt share: {error}")

# Sort them into standard cells, cells without function and macros
flavours = {name: 0 for name in FLAVOURS.values()}
left_out = {"taps, fill and decaps": 0, "macros": 0}
macro_names = set()
for master in masters:
    match = CELL.match(master)
    if match and NO_FUNCTION.match(master):
        left_out["taps, fill and decaps"] += 1
    elif match:
        flavours[FLAVOURS[match.group(1)]] += 1
    else:
        left_out["macros"] += 1
        macro_names.add(master)
cells = sum(flavours.values())
if cells == 0:
    raise SystemExit(f"slvt share: no standard cell found in {path}")

# Report the figures
print(f"  instances read: {len(masters)}")
for name, count in left_out.items():
    print(f"  left out, {name}: {count}")
if macro_names:
    print(f"  macro masters: {' '.join(sorted(macro_names))}")
print(f"  standard cells counted: {cells}")
for name, count in flavours.items():
    print(f"    {name:5s} {count:7d}  {100.0 * count / cells:6.2f}%")
share = 100.0 * flavours["SLVT"] / cells
verdict = "pass" if share <= LIMIT_PCT else "FAIL"
print(f"{verdict}  slvt share {share:.2f}% of {cells} standard cells, limit {LIMIT_PCT:.0f}%")
sys.exit(0 if share <= LIMIT_PCT else 1)
