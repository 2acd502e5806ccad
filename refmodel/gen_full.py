#!/usr/bin/env python3
# ============================================================================
# gen_full.py : write a full-length case's script, expectations and bars
# ============================================================================
# usage: refmodel/gen_full.py CASE_FILE OUT_FOLDER

import importlib.util
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from atbara_ref.case import Case

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[1])))
spec = importlib.util.spec_from_file_location("case_file", sys.argv[1])
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)
case = Case(os.path.splitext(os.path.basename(sys.argv[1]))[0])
module.build(case)
case.write_files(sys.argv[2])
with open(os.path.join(sys.argv[2], "expect_full.txt"), "w") as f:
    for name, op, limit in case.full["bars"]:
        f.write(f"bar {name} {op} {limit}\n")
print(f"{case.name}: {len(case.script)} script words, {len(case.full['bars'])} bars, "
      f"{len(case.dump)} pages dumped")
