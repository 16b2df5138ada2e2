#!/usr/bin/env python3
# Renamed RTL of a commit for lockstep runs

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assign", "automatic", "begin", "bit", "byte",
    "case", "else", "end", "endcase", "for", "function", "generate", "genvar", "if", "initial", "int",
    "integer", "localparam", "logic", "longint", "module", "output", "input", "package", "parameter",
    "real", "reg", "return", "string", "task", "typedef", "void", "wire", "import", "interface",
}

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\b\s*(?:#\s*\(|([A-Za-z_]\w*)\s*\()", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_[RLS]$")


def git(root, *args):
    return subprocess.run(["git", "-C", str(root), *args], check=True, capture_output=True, text=True).stdout


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def declared(text):
    return [name for _, name in DECLARATION.findall(strip_comments(text))]


def instantiated(text):
    names = set()
    for match in INSTANCE.finditer(strip_comments(text)):
        if match.group(1) not in KEYWORDS and (match.group(2) is None or match.group(2) not in KEYWORDS):
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="write a commit's RTL with every module and package renamed")
    parser.add_argument("--commit", required=True, help="commit whose design.json names the RTL files")
    parser.add_argument("--suffix", default="_ref", help="suffix added to every module and package name")
    parser.add_argument("--out", required=True, help="folder for the renamed files and files.f")
    args = parser.parse_args()

    root = Path(git(Path.cwd(), "rev-parse", "--show-toplevel").strip())
    commit = git(root, "rev-parse", "--short", args.commit).strip()
    out = Path(args.out)
    print(f"lockstep_rename: RTL of {commit} into {out}, suffix {args.suffix}")

    # Read the file list and the sources of the commit
    design = json.loads(git(root, "show", f"{commit}:design.json"))
    sources = {path: git(root, "show", f"{commit}:{path}") for path in design["files"]}
    if design.get("inc"):
        sys.exit(f"lockstep_rename: {commit} has include folders {design['inc']}, which the renaming does not follow")
    for path, text in sources.items():
        if re.search(r"^\s*`(include|define)\b", strip_comments(text), re.M):
            sys.exit(f"lockstep_rename: {path} of {commit} holds `include or `define, which the renaming does not follow")

    # Share the macro and cell models only where the commit's equal the working tree's
    model_paths = [line for line in git(root, "ls-tree", "--name-only", f"{commit}", "models/").split() if line]
    current_models = sorted(str(path.relative_to(root)) for path in (root / "models").glob("*.sv"))
    models_differ = [path for path in sorted(set(model_paths) | set(current_models))
                     if path not in model_paths or path not in current_models
                     or git(root, "show", f"{commit}:{path}") != (root / path).read_text()]
    if models_differ:
        print(f"lockstep_rename: models differ from the working tree ({', '.join(models_differ)}), renamed as well")
        for path in model_paths:
            sources[path] = git(root, "show", f"{commit}:{path}")
    else:
        print(f"lockstep_rename: {len(model_paths)} models equal the working tree's, shared")
    shared = set()
    if not models_differ:
        for path in current_models:
            shared.update(declared((root / path).read_text()))

    # Collect the names to rename
    names = []
    for path, text in sources.items():
        names.extend(declared(text))
    if len(names) != len(set(names)):
        sys.exit(f"lockstep_rename: a name is declared twice in {commit}")
    clash = [name for name in names if name.endswith(args.suffix)]
    if clash:
        sys.exit(f"lockstep_rename: names already end in {args.suffix}: {', '.join(clash)}")

    # Refuse an instance of anything that is neither renamed, a shared model nor a kit cell
    unknown = set()
    for text in sources.values():
        unknown |= {name for name in instantiated(text)
                    if name not in names and name not in shared and not KIT_CELL.search(name)}
    if unknown:
        sys.exit(f"lockstep_rename: instances of unknown modules: {', '.join(sorted(unknown))}")

    # Rename every declaration and reference as a whole word
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    listed = []
    written = 0
    for path, text in sources.items():
        renamed = pattern.sub(lambda match: match.group(1) + args.suffix, text)
        header = f"// Generated by scripts/lockstep_rename.py from {commit}:{path}, names suffixed {args.suffix}\n"
        target = out / "rtl" / Path(path).name
        listed.append(str(target))
        if not target.exists() or target.read_text() != header + renamed:
            target.write_text(header + renamed)
            written += 1

    # Check that no declaration kept its old name
    left = [name for target in listed for name in declared(Path(target).read_text())
            if not name.endswith(args.suffix)]
    if left:
        sys.exit(f"lockstep_rename: declarations left unrenamed: {', '.join(left)}")

    file_list = out / "files.f"
    text = "\n".join(listed) + "\n"
    if not file_list.exists() or file_list.read_text() != text:
        file_list.write_text(text)
    kinds = [kind for text in sources.values() for kind, _ in DECLARATION.findall(strip_comments(text))]
    counts = ", ".join(f"{kinds.count(kind)} {kind}{'s' if kinds.count(kind) != 1 else ''}"
                       for kind in sorted(set(kinds)))
    print(f"lockstep_rename: {len(listed)} files, {counts} renamed, {written} files rewritten")
    print(f"lockstep_rename: shared models: {', '.join(sorted(shared)) or 'none'}, and the kit cells")


if __name__ == "__main__":
    main()
