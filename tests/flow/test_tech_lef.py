import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
CHECK = ROOT / "scripts/check_tech_lef.py"
DERIVE = ROOT / "scripts/derive_tech_lef.py"


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True)


def test_kit_lef_fails():
    result = run(CHECK, KIT_LEF)
    assert result.returncode == 1
    assert "M8" in result.stdout and "M9" in result.stdout


def test_derived_lef_passes(tmp_path):
    derived = tmp_path / "asap7_tech_7m.lef"
    assert run(DERIVE, KIT_LEF, derived).returncode == 0
    result = run(CHECK, derived)
    assert result.returncode == 0, result.stdout


def test_only_upper_layers_removed(tmp_path):
    derived = tmp_path / "asap7_tech_7m.lef"
    run(DERIVE, KIT_LEF, derived)
    kit = KIT_LEF.read_text()
    kept = derived.read_text()
    for layer in ["M1", "M4", "M7", "V6"]:
        start = kit.index(f"LAYER {layer}\n")
        end = kit.index(f"END {layer}\n", start)
        assert kit[start:end] in kept
    assert "VIARULE M7_M6 GENERATE DEFAULT" in kept


def test_leftover_via_fails(tmp_path):
    derived = tmp_path / "asap7_tech_7m.lef"
    run(DERIVE, KIT_LEF, derived)
    broken = tmp_path / "broken.lef"
    text = derived.read_text().replace(
        "END LIBRARY", "VIA VIA78 Default\n  LAYER M7 ;\n  LAYER M8 ;\n  LAYER V7 ;\nEND VIA78\n\nEND LIBRARY")
    broken.write_text(text)
    assert run(CHECK, broken).returncode == 1


if __name__ == "__main__":
    failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_"):
            continue
        with tempfile.TemporaryDirectory() as folder:
            try:
                if test.__code__.co_argcount:
                    test(Path(folder))
                else:
                    test()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)
