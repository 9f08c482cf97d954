#!/usr/bin/env python3
# SRAM clock gating design description

import argparse
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL_COPY = "build/eco/sram_gating/rtl"
CONFIG = "eco/sram_gating.mk"

parser = argparse.ArgumentParser()
parser.add_argument("--out", default=str(ROOT / "eco/sram_gating.json"))
arguments = parser.parse_args()

# Start from the released description
design = json.loads((ROOT / "design.json").read_text())

# Point the sources at the patched copy
files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        raise SystemExit(f"sram_gating_design: {name} is not under rtl/")
    files.append(RTL_COPY + name[len("rtl"):])
design["files"] = files

# Synthesize with the ECO configuration
design["flow"]["config"] = CONFIG

out = pathlib.Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(design, indent=2) + "\n")
print(f"sram_gating_design: wrote {out} with {len(files)} files from design.json")
