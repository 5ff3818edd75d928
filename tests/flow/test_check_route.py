#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
script = os.path.join(here, "..", "..", "scripts", "check_route.py")


def run(timing, drc, pending):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, text in (("timing.rpt", timing), ("drc.rpt", drc), ("pending", pending)):
            path = os.path.join(folder, name)
            open(path, "w").write(text)
            paths.append(path)
        result = subprocess.run([sys.executable, script, "--timing", paths[0], "--drc", paths[1],
                                 "--pending", paths[2]], capture_output=True, text=True)
        return result.returncode


cases = [
    ("met", "wns max 0.0\ntns max 0.0\nworst slack min 2.0\n", "", "", 0),
    ("setup miss unlisted", "wns max -12.0\nworst slack min 2.0\n", "", "", 1),
    ("setup miss listed", "wns max -12.0\nworst slack min 2.0\n", "", "route_setup  -12 ps\n", 0),
    ("router marker", "wns max 0.0\nworst slack min 2.0\n", "violation type: Short\n", "", 1),
    ("unreadable report", "nothing here\n", "", "", 1),
]
passed = failed = 0
for name, timing, drc, pending, expected in cases:
    code = run(timing, drc, pending)
    ok = (code == 0) == (expected == 0)
    print(f"{name:22s} {'ok' if ok else 'WRONG'} (exit {code})")
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
