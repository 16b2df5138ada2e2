# Die, core, pins and macros of a layout as a DEF

import re
import sys

source, target, release = sys.argv[1], sys.argv[2], sys.argv[3]
macro_prefixes = tuple(sys.argv[4:])
with open(source) as stream:
    lines = stream.read().splitlines()

# Take the header, the die and the tracks
header = [line for line in lines[:12] if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) ", line)]
die = next(line for line in lines if line.startswith("DIEAREA "))
tracks = [line for line in lines if line.startswith("TRACKS ")]

# Find the core from the rows
rows = []
for line in lines:
    if line.startswith("ROW "):
        fields = line.split()
        rows.append((int(fields[4]), int(fields[3]), fields[5], int(fields[7]) * int(fields[11]), fields[2]))
if not rows:
    raise SystemExit(f"die pins def: no rows in {source}")
site = rows[0][4]
step = next(int(line.split()[11]) for line in lines if line.startswith("ROW "))
x_low = min(row[1] for row in rows)
x_high = max(row[1] + row[3] for row in rows)
heights = sorted({row[0] for row in rows})
row_height = min(high - low for low, high in zip(heights, heights[1:]))
orientation = {row[0]: row[2] for row in rows}

# Write one full row for each row height of the core
core_rows = []
for index, y in enumerate(range(heights[0], heights[-1] + 1, row_height)):
    flip = orientation.get(y, "N" if (y - heights[0]) // row_height % 2 == 0 else "FS")
    core_rows.append(f"ROW ROW_{index} {site} {x_low} {y} {flip} DO {(x_high - x_low) // step} BY 1 STEP {step} 0 ;")

# Copy the pins
start = lines.index(next(line for line in lines if line.startswith("PINS ")))
end = lines.index("END PINS", start)
pins = lines[start:end + 1]
names = [re.match(r"\s*- (\S+) \+ NET (\S+)( \+ SPECIAL)?", line) for line in pins]
nets = [(match.group(2), re.search(r"USE (\S+)", pins[index]).group(1))
        for index, match in enumerate(names) if match and not match.group(3)]
supplies = [(match.group(2), re.search(r"USE (\S+)", pins[index]).group(1))
            for index, match in enumerate(names) if match and match.group(3)]
if len(nets) + len(supplies) != int(pins[0].split()[1]):
    raise SystemExit(f"die pins def: {len(nets) + len(supplies)} pins read of {pins[0].split()[1]}")

# Copy the macros, so that the DEF holds the placed blocks of the layout as well
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
end = lines.index("END COMPONENTS", start)
macros = []
for line in lines[start + 1:end]:
    fields = line.split()
    if len(fields) > 2 and fields[0] == "-" and fields[2].startswith(macro_prefixes):
        if not line.rstrip().endswith(";"):
            raise SystemExit(f"die pins def: the macro line '{line.strip()}' spans lines")
        macros.append(line)
if not macro_prefixes or not macros:
    raise SystemExit(f"die pins def: no macro of {' '.join(macro_prefixes) or 'no given master'} in {source}")

with open(target, "w") as stream:
    stream.write(f"# Die, core, pins and macros of release {release}, written by scripts/die_pins_def.py from its routed layout\n")
    stream.write("\n".join(header + [die] + core_rows + tracks) + "\n")
    stream.write(f"COMPONENTS {len(macros)} ;\n" + "\n".join(macros) + "\nEND COMPONENTS\n")
    stream.write("\n".join(pins) + "\n")
    stream.write(f"SPECIALNETS {len(supplies)} ;\n")
    for net, use in supplies:
        stream.write(f"    - {net} ( PIN {net} ) + USE {use} ;\n")
    stream.write("END SPECIALNETS\n")
    stream.write(f"NETS {len(nets)} ;\n")
    for net, use in nets:
        stream.write(f"    - {net} ( PIN {net} ) + USE {use} ;\n")
    stream.write("END NETS\nEND DESIGN\n")
print(f"die pins def: die {die.split(' ', 1)[1]}, core {x_low} {heights[0]} {x_high} {heights[-1] + row_height}, "
      f"{len(core_rows)} rows, {len(macros)} macros, {len(nets)} signal and {len(supplies)} supply pins into {target}")
