#!/usr/bin/env python3
"""Print the check lines of a sign-off log, with the DRC notes, for runs/signoff_reports.rst"""
import sys

keep_notes = ("the deck ran on", "markers lie in")
with open(sys.argv[1]) as log:
    for line in log:
        text = line.rstrip("\n")
        word = text.split(" ", 1)[0]
        if word in ("PASS", "FAIL", "N/A", "OPEN", "ERROR") or text.startswith(("figures:", "SIGNOFF")):
            print("   " + text)
        elif text.strip().startswith("note:") and any(key in text for key in keep_notes):
            print("   " + text)
