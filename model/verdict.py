#!/usr/bin/env python3
# ============================================================================
# verdict.py : judge one rumur verifier run
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--expect", choices=["pass", "fail"], required=True)
parser.add_argument("--message", default="", help="regular expression")
parser.add_argument("--rc", type=int, required=True)
parser.add_argument("log")
args = parser.parse_args()

text = open(args.log, errors="replace").read()

# run figures
space = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", text)
passed = "No error found." in text
failed = re.search(r"(\d+) error\(s\) found", text)
trace = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
covers = re.findall(r'cover "(.+)" hit (\d+) times', text)

problems = []
if args.rc == 124:
    problems.append("time-out")
if not space:
    problems.append("no state-space summary")
if passed == bool(failed):
    problems.append("no verdict")

message = trace.group(1).strip() if trace else ""
if args.expect == "pass":
    if not passed or args.rc != 0:
        problems.append("violation: " + (message or "unknown"))
    for name, hits in covers:
        if int(hits) == 0:
            problems.append('cover "%s" never hit' % name)
else:
    if not failed:
        problems.append("planted fault not caught")
    elif not re.search(args.message, message):
        problems.append("caught by another property: " + message)

states, rules, seconds = space.groups() if space else ("-", "-", "-")
outcome = "FAIL" if problems else "ok"
found = "no error" if passed else (message or "-")
print("%-16s %-5s %-5s %10s states %11s rules %5ss  %s"
      % (args.name, args.expect, outcome, states, rules, seconds, found))
for problem in problems:
    print("    " + problem)
sys.exit(1 if problems else 0)
