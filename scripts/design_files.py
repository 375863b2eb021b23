#!/usr/bin/env python3
"""RTL file list of a level"""
import glob
import json
import os
import sys

FOLDERS = {
    "fxm_partition": ["rtl/common", "rtl/partition"],
    "sungari_fxm": ["rtl/common", "rtl/partition", "rtl/top"],
}

level = sys.argv[1]
description = f"designs/{level}.json"

# Take the design description's list when there is one
if os.path.exists(description):
    with open(description) as handle:
        patterns = json.load(handle)["files"]
    files = []
    for pattern in patterns:
        files += [name for name in sorted(glob.glob(pattern)) if name not in files]
elif level in FOLDERS:
    files = []
    for folder in FOLDERS[level]:
        files += sorted(glob.glob(f"{folder}/*.v"))
else:
    sys.exit(f"design_files: no file list for {level}")

if not files:
    sys.exit(f"design_files: no RTL found for {level}")
print(" ".join(files))
