#!/usr/bin/env python3
import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()

header = re.compile(r"(module\s+\\?%s\s*\()(.*?)(\);)" % re.escape(top), re.S)
match = header.search(text)
if not match:
    sys.exit(f"drop_port: no module {top} in {source}")
names = [name.strip() for name in match.group(2).split(",")]
if port not in names:
    sys.exit(f"drop_port: {top} has no port {port}")
kept = ", ".join(name for name in names if name != port)
text = text[:match.start()] + match.group(1) + kept + match.group(3) + text[match.end():]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
open(target, "w").write(text)
