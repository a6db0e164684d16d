#!/usr/bin/env python3
"""Print the RTL sources of a level, in compile order, from its design file."""
import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
level = sys.argv[1] if len(sys.argv) > 1 else "tve_top"
design = json.loads((root / "designs" / f"{level}.json").read_text())
files = design["files"] + sorted(str(path.relative_to(root)) for path in (root / "rtl" / "macros").glob("*.sv"))
for name in files:
    path = root / name
    if not path.exists():
        sys.exit(f"missing source {name}")
    print(name)
