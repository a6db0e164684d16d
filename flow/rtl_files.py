#!/usr/bin/env python3
"""List the RTL files of a module and the modules below it, package first."""

import pathlib
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: rtl_files.py RTL_DIR TOP [BLACK_BOX...]")
    folder = pathlib.Path(sys.argv[1])
    top = sys.argv[2]
    black_boxes = set(sys.argv[3:])
    modules = {path.stem: path for path in folder.glob("*.sv")}
    if top not in modules:
        sys.exit(f"rtl_files: no {top}.sv in {folder}")

    # one module per file, named after the module
    needed = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in needed or name in black_boxes:
            continue
        needed.append(name)
        text = re.sub(r"/\*.*?\*/", "", modules[name].read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for word in sorted(set(re.findall(r"\b\w+\b", text))):
            if word in modules and word != name:
                pending.append(word)

    packages = sorted(name for name in needed if name.endswith("_pkg"))
    others = sorted(name for name in needed if name not in packages)
    print(" ".join(str(modules[name].resolve()) for name in packages + others))


if __name__ == "__main__":
    main()
