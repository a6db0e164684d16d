#!/usr/bin/env python3
"""Write a design file of the patched copy with its paths taken from the project's root."""

import json
import pathlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_json.py COPY/designs/NAME.json OUT.json")
    source = pathlib.Path(sys.argv[1])
    copy = source.parent.parent
    design = json.loads(source.read_text())

    def rooted(path):
        return str(copy / path)

    design["files"] = [rooted(path) for path in design["files"]]
    design["inc"] = [rooted(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [rooted(path) for path in bench["files"]]
    bench["inc"] = [rooted(path) for path in bench.get("inc", [])]
    bench["data"] = [rooted(path) for path in bench.get("data", [])]

    # The bench reads tests/cases/NAME.hex from the root, where only release 1.1's cases stand:
    # a case that only the copy has is named by its path from there.
    root_cases = pathlib.Path("tests/cases")
    runs = []
    for run in bench["plusargs"]:
        words = run.split()
        for index, word in enumerate(words):
            if word.startswith("+test="):
                name = word[len("+test="):]
                if not (root_cases / f"{name}.hex").is_file():
                    if not (copy / "tests/cases" / f"{name}.hex").is_file():
                        sys.exit(f"design_json.py: no case {name} in the copy")
                    words[index] = f"+test=../../{copy}/tests/cases/{name}"
        runs.append(" ".join(words))
    bench["plusargs"] = runs
    design["model"] = rooted(design["model"])
    design["spec"] = rooted(design["spec"])
    design["flow"]["config"] = rooted(design["flow"]["config"])
    design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]
    out = pathlib.Path(sys.argv[2])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
