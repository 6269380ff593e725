"""Each sign-off run's verdict, from its report; fails unless every run reached PASS, OPEN or PARTIAL,
or with --only-pass, unless every run reached PASS"""

import json
import sys
from pathlib import Path

arguments = sys.argv[1:]
accepted = {"PASS", "OPEN", "PARTIAL"}
if arguments and arguments[0] == "--only-pass":
    accepted = {"PASS"}
    arguments = arguments[1:]
if not arguments:
    print("no report given")
    sys.exit(1)

status = 0
for name in arguments:
    path = Path(name)
    try:
        verdict = json.loads(path.read_text())["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{path}: no verdict ({error})")
        status = 1
        continue
    print(f"{path.parent.name:<28} {verdict}")
    if verdict not in accepted:
        status = 1
print("VERDICTS " + ("PASS" if status == 0 else "FAIL"))
sys.exit(status)
