#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: drop_reset.py RTL_COPY REGISTER")
path, register = sys.argv[1], sys.argv[2]

# The first constant assignment to the register is its reset.
text = open(path).read()
pattern = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*('0|\d*'[bdh][0-9a-fA-F_]+|\d+);\n", re.M)
text, count = pattern.subn("", text, count=1)
if count != 1:
    sys.exit(f"no reset assignment of {register} in {path}")
open(path, "w").write(text)
sys.stderr.write(f"removed the reset of {register} from {path}\n")
