#!/usr/bin/env python3
# ============================================================================
# gen.py : write a top-level test case's script and expectations
# ============================================================================
# usage: refmodel/gen.py CASE_FILE OUT_FOLDER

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
print(f"{case.name}: {len(case.script)} script words, "
      f"{sum(len(v) for v in case.expected.values())} writes, {len(case.dump)} pages dumped")
