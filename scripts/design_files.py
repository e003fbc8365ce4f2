"""Prints the RTL files that a design JSON names, one line, for the synthesis configuration."""

import json
import sys

with open(sys.argv[1]) as handle:
    print(" ".join(json.load(handle)["files"]))
