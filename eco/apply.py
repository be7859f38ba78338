#!/usr/bin/env python3
"""Revision 1.1 sources: copies of rtl/, tb/ and design.json with the patches of eco/ applied.

usage: eco/apply.py OUT PATCH...

The copies go to OUT, which is emptied first. The patched design.json names the copies by their
path from the project's root, so that the sign-off configuration of revision 1.1 reads them.
"""
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")
    for patch in sys.argv[2:]:
        text = pathlib.Path(patch).read_bytes()
        if not text.strip():
            sys.exit(f"apply: {patch} is empty")
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(out)],
                                input=text, capture_output=True)
        if result.returncode != 0:
            sys.exit(f"apply: {patch} does not apply:\n{result.stdout.decode()}{result.stderr.decode()}")
    leftovers = sorted(str(path) for path in out.rglob("*") if path.suffix in (".rej", ".orig"))
    if leftovers:
        sys.exit(f"apply: patch left {leftovers}")

    # Paths of the copies, from the project's root
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix().rstrip("/") + "/"

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return prefix + path
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"apply: design.json names {path}, which the patched copy lacks")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"apply: {len(sys.argv) - 2} patches into {out}; {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
