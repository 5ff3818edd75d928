import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("CDFA_BUILD", ROOT / "build/cdfa"))
PLACED = BUILD / "place/cdfa.def"
PLAN = BUILD / "floorplan/plan.json"
TECH = ROOT / "build/platform/asap7_tech_7m.lef"
CHECK = ROOT / "scripts/check_floorplan.py"


def run(def_file, *extra):
    return subprocess.run([sys.executable, str(CHECK), "--def", str(def_file), "--plan", str(PLAN),
                           "--tech-lef", str(TECH), *map(str, extra)], capture_output=True, text=True, cwd=ROOT)


def mutated(folder, old, new, count=1):
    text = PLACED.read_text()
    changed = re.sub(old, new, text, count=count, flags=re.M)
    assert changed != text, f"no match for {old}"
    path = Path(folder) / "bad.def"
    path.write_text(changed)
    return path


def test_placed_design_passes(folder):
    result = run(PLACED)
    assert result.returncode == 0, result.stdout[-2000:]


def test_mirrored_east_macro_fails(folder):
    path = mutated(folder, r"(fakeram_256x128 \+ \w+ \( \d+ \d+ \)) N ;", r"\1 FN ;")
    result = run(path)
    assert result.returncode == 1 and "not FN" not in result.stdout and "is FN, not N" in result.stdout


def test_token_pin_on_east_edge_fails(folder):
    die_x = re.search(r"DIEAREA \( 0 0 \) \( (\d+)", PLACED.read_text()).group(1)
    path = mutated(folder, r"(- tok_tvalid \+ NET tok_tvalid[^;]*?\+ (?:PLACED|FIXED) \( )-?\d+", rf"\g<1>{die_x}")
    result = run(path)
    assert result.returncode == 1 and "tok_tvalid is not on the west edge" in result.stdout


def test_cell_in_keepout_fails(folder):
    path = mutated(folder, r"(- \S+ (?!TAPCELL)\w+_ASAP7_75t_\w+ \+ PLACED \( )\d+ \d+", r"\g<1>400000 10000")
    result = run(path)
    assert result.returncode == 1 and "lies in the keep-out" in result.stdout


def test_routing_above_m7_fails(folder):
    flow = Path(folder) / "place.tcl"
    flow.write_text((ROOT / "flow/place.tcl").read_text().replace("-signal M2-M7", "-signal M2-M9"))
    result = run(PLACED, "--flow", flow)
    assert result.returncode == 1 and "routes signals up to M9" in result.stdout


def test_plain_flop_fails(folder):
    path = mutated(folder, r"(- (?![^ ]*(?:_sync|_reset)[./]stage)\S+ )SDFHx1_ASAP7_75t_(L|SL) ", r"\1DFFHQNx1_ASAP7_75t_\2 ")
    result = run(path)
    assert result.returncode == 1 and "not scan flops" in result.stdout


if __name__ == "__main__":
    failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_"):
            continue
        with tempfile.TemporaryDirectory() as folder:
            try:
                test(folder)
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)
