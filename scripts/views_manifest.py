# Manifest of the hand-off views

import hashlib
import os
import subprocess
import sys

import klayout.db as db

view_dir, design, manifest_path = sys.argv[1], sys.argv[2], sys.argv[3]
views = sys.argv[4:]


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.rstrip("\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name the commit and any change that the tree holds beyond it
commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=all").splitlines()
print(f"manifest: commit {commit[:12]}, {'clean tree' if not changes else f'{len(changes)} uncommitted changes'}")

# Sum every view
rows = []
for path in views:
    if not os.path.isfile(path):
        sys.exit(f"manifest: {path} is missing")
    rows.append((sha256(path), os.path.getsize(path), os.path.relpath(path, view_dir)))
    print(f"manifest: {rows[-1][2]}")

# Name the macros that the GDS holds as empty cells
layout = db.Layout()
layout.read(os.path.join(view_dir, f"{design}.gds"))
top = layout.top_cell()
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if not empty:
    sys.exit("manifest: the GDS holds no empty macro cell, so the macro abstracts cannot be named")

# Write the manifest
with open(manifest_path, "w") as manifest:
    manifest.write(f"Hand-off views of {design}, written by scripts/views_manifest.py\n")
    manifest.write(f"Release: {os.environ.get('VIEW_RELEASE', 'unnamed')}\n")
    manifest.write(f"Commit: {commit}\n")
    if changes:
        manifest.write("Tree: dirty, the views may hold these uncommitted changes:\n")
        manifest.writelines(f"  {line}\n" for line in changes)
    else:
        manifest.write("Tree: clean\n")
    manifest.write(f"GDS top cell: {top.name}\n")
    manifest.write("Macros left as empty cells in the GDS, for the top to replace with their own layout:\n")
    manifest.writelines(f"  {name}, {placed[name]} placed\n" for name in empty)
    manifest.write("\nsha256                                                            bytes  view\n")
    manifest.writelines(f"{digest}  {size:>12}  {name}\n" for digest, size, name in rows)
print(f"manifest: wrote {manifest_path}")
