#!/usr/bin/env python3
# =============================================================================
# drop_ports.py
# Turns named top-level output ports into plain wires
# =============================================================================
"""Usage: drop_ports.py IN.v OUT.v PORT [PORT ...]"""

import re
import sys

source, target, *ports = sys.argv[1:]
if not ports:
    sys.exit("drop_ports.py: no port named")

text = open(source).read()
header_end = text.index(";", text.index("module "))
header = text[:header_end]
body = text[header_end:]

for port in ports:
    pattern = r"(\(|,)\s*\\?%s\s*(?=,|\))" % re.escape(port)
    header, count = re.subn(pattern, r"\1", header, count=1)
    if count != 1:
        sys.exit("drop_ports.py: port %s not in the module header" % port)
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                          lambda match: "wire%s %s;" % (match.group(1) or "", port), body, count=1)
    if count != 1:
        sys.exit("drop_ports.py: no output declaration of %s" % port)

header = re.sub(r"\(\s*,", "(", header)
header = re.sub(r",\s*,", ",", header)
header = re.sub(r",\s*\)", ")", header)
open(target, "w").write(header + body)
