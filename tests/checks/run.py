#!/usr/bin/env python3
"""Each of the project's own checks on an input that must pass and one that must fail."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build/checks/tests"
PYTHON_EXE = os.environ.get("PYTHON_EXE", sys.executable)
TECH_LEF = ROOT / "build/platform/asap7_tech_7m.lef"
PLACED_DB = ROOT / "build/cdfa/place/cdfa.odb"
CTS_DB = ROOT / "build/cdfa/cts/cdfa.odb"
FINAL_NETLIST = ROOT / "build/cdfa/final/cdfa.v"
CHAINS = ROOT / "build/cdfa/scan/chains.txt"
VIEWS = ROOT / "build/cdfa/views"
MAKE = ["make", "--no-print-directory", "-f", "checks.mk", "THREADS=1"]
MAKE_VIEWS = ["make", "--no-print-directory", "THREADS=1"]


def run(command, env=None):
    merged = dict(os.environ, **(env or {}))
    result = subprocess.run(command, cwd=ROOT, env=merged, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def gds_cases():
    script = (
        "import sys, klayout.db as db\n"
        "for path, layers in ((sys.argv[1], [(19, 0), (70, 0), (70, 251)]), (sys.argv[2], [(19, 0), (70, 0), (80, 0)])):\n"
        "    layout = db.Layout()\n"
        "    top = layout.create_cell('gds_case')\n"
        "    leaf = layout.create_cell('leaf')\n"
        "    for layer, datatype in layers:\n"
        "        leaf.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 100, 100))\n"
        "    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans()))\n"
        "    layout.write(path)\n")
    good, bad = WORK / "gds_good.gds", WORK / "gds_bad.gds"
    subprocess.run([PYTHON_EXE, "-c", script, str(good), str(bad)], check=True)
    return good, bad


def rtl_copy(name, edits):
    folder = WORK / name / "rtl"
    shutil.rmtree(folder.parent, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder)
    for file, old, new in edits:
        path = folder / file
        text = path.read_text()
        changed = re.sub(old, new, text, count=1, flags=re.M)
        assert changed != text, f"no match for {old} in {file}"
        path.write_text(changed)
    files = [folder / "cdfa_pkg.sv"] + sorted(path for path in folder.glob("*.sv") if path.name != "cdfa_pkg.sv")
    return " ".join(str(path.relative_to(ROOT)) for path in files)


def equiv_case():
    folder = WORK / "equiv_case"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "files.f").write_text("tests/checks/equiv_case.sv\n")
    synth = f"$(SYNTH) equiv_case {folder}/files.f tests/checks/equiv_case.sdc {folder}/"
    makefile = folder / "synth.mk"
    makefile.write_text(f"include tools/tools.mk\nTHREADS = 1\nnetlist:\n\t{synth} > {folder}/synth.log 2>&1\n")
    status, output = run(["make", "--no-print-directory", "-f", str(makefile), "netlist"])
    if status:
        raise RuntimeError("synthesis of the equivalence case failed:\n" + output[-2000:])
    good = folder / "equiv_case.v"
    bad = folder / "bad" / "equiv_case.v"
    bad.parent.mkdir()
    text = good.read_text()
    changed = re.sub(r"\bXOR2x2_ASAP7_75t_L\b", "XNOR2x2_ASAP7_75t_L", text, count=1)
    assert changed != text, "no XOR2 cell in the equivalence case"
    bad.write_text(changed)
    return good, bad


def chain_cases():
    """A chain list without its last chain, a netlist whose chain 3 loses its middle flop's scan input, and one
    whose chain 0 starts on a flop clocked by pclk."""
    text = CHAINS.read_text()
    short = WORK / "chains_15.txt"
    short.write_text(text[:text.index("chain 15 ")])
    chain = text[text.index("chain 3 "):text.index("chain 4 ")].splitlines()
    flop = chain[1 + int(chain[0].split()[3]) // 2].replace("\\", "")
    netlist = FINAL_NETLIST.read_text()
    pattern = "(" + re.escape("\\" + flop) + r"\s*\([^;]*?\.SI\()\s*[^()\s]+\s*\)"
    cut, count = re.subn(pattern, lambda match: match.group(1) + "1'b0)", netlist, count=1)
    assert count == 1, f"no scan input found for {flop}"
    cut_netlist = WORK / "final_cut.v"
    cut_netlist.write_text(cut)
    first = text.splitlines()[1].replace("\\", "")
    pattern = "(" + re.escape("\\" + first) + r"\s*\([^;]*?\.CLK\()\s*[^()\s]+\s*\)"
    mixed, count = re.subn(pattern, lambda match: match.group(1) + "pclk)", netlist, count=1)
    assert count == 1, f"no clock pin found for {first}"
    mixed_netlist = WORK / "final_mixed.v"
    mixed_netlist.write_text(mixed)
    return short, cut_netlist, mixed_netlist


def inlined_sdc():
    """The function mode's SDC with its common file written in, as the views carried it before: it still sources
    the sign-off command's helper."""
    common = (ROOT / "constraints/cdfa_common.sdc").read_text()
    text = (ROOT / "constraints/cdfa_func.sdc").read_text()
    inlined = text.replace("source constraints/cdfa_common.sdc\n", common)
    assert inlined != text, "no source line in the function mode's SDC"
    path = WORK / "inlined_func.sdc"
    path.write_text(inlined)
    return path


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)
    cases = []

    # Vt mix
    cases.append(("vt: one SLVT cell in four", True, ["python3", "scripts/check_vt_mix.py", "tests/checks/vt_good.v"], None))
    cases.append(("vt: two SLVT cells in four", False, ["python3", "scripts/check_vt_mix.py", "tests/checks/vt_bad.v"], None))
    cases.append(("vt: missing netlist", False, ["python3", "scripts/check_vt_mix.py", "build/checks/tests/none.v"], None))

    # grid track share
    for name, expected in (("good", True), ("bad", False)):
        cases.append((f"grid: {'5 M7 strap pairs' if expected else '25 M7 strap pairs'} in 100 um", expected,
                      ["python3", "scripts/check_grid_share.py", "--def", f"tests/checks/grid_{name}.def",
                       "--tech-lef", str(TECH_LEF), "--span", "die"], None))

    # abstract's keep-out: an obstruction over the whole outline is cut, a pin in the keep-out fails
    for name, expected, label in (("good", True, "obstruction over the outline"), ("pin", False, "pin in the keep-out")):
        lef = WORK / f"keepout_{name}.lef"
        shutil.copy(ROOT / f"tests/checks/keepout_{name}.lef", lef)
        cases.append((f"keep-out: {label}", expected,
                      ["python3", "scripts/cut_keepout.py", "--plan", "tests/checks/keepout_plan.json", str(lef)], None))

    # layers above M7
    good_gds, bad_gds = gds_cases()
    cases.append(("gds: M1 and M7 only", True, [PYTHON_EXE, "scripts/check_gds_layers.py", str(good_gds)], None))
    cases.append(("gds: one M8 shape", False, [PYTHON_EXE, "scripts/check_gds_layers.py", str(bad_gds)], None))
    cases.append(("gds: missing file", False, [PYTHON_EXE, "scripts/check_gds_layers.py", str(WORK / "none.gds")], None))

    # port register clocks, on the placed database with ideal clocks
    for name, expected, extra in (("even arrival", True, "clocks_even.tcl"),
                                  ("token intake 200 ps late", False, "clocks_skewed.tcl")):
        report = WORK / f"clocks_{extra.split('.')[0]}.rpt"
        cases.append((f"clocks: {name}", expected,
                      MAKE + ["check-clocks", f"CHECK_CTS_DB={PLACED_DB.relative_to(ROOT)}",
                              f"CLOCK_REPORT={report.relative_to(ROOT)}"],
                      {"CDFA_IDEAL_CLOCKS": "1", "CDFA_CLOCK_EXTRA": f"tests/checks/{extra}"}))

    # scan chains traced in the final netlist
    short_chains, cut_netlist, mixed_netlist = chain_cases()
    for name, expected, netlist, chains in (("final netlist", True, FINAL_NETLIST, CHAINS),
                                            ("chain list without chain 15", False, FINAL_NETLIST, short_chains),
                                            ("chain 3 cut in the middle", False, cut_netlist, CHAINS),
                                            ("chain 0 starting on a pclk flop", False, mixed_netlist, CHAINS),
                                            ("missing netlist", False, WORK / "none.v", CHAINS)):
        cases.append((f"chains: {name}", expected,
                      ["python3", "scripts/check_chains.py", "--netlist", str(netlist), "--chains", str(chains)], None))

    # the same check on the database after the clock tree, as built and with the token intake late
    for name, expected, extra in (("tree as built", True, ""),
                                  ("tree with the token intake 200 ps late", False, "tests/checks/clocks_tree_late.tcl")):
        report = WORK / f"clocks_tree_{'late' if extra else 'built'}.rpt"
        cases.append((f"clocks: {name}", expected,
                      MAKE + ["check-clocks", f"CHECK_CTS_DB={CTS_DB.relative_to(ROOT)}",
                              f"CLOCK_REPORT={report.relative_to(ROOT)}"],
                      {"CDFA_CLOCK_EXTRA": extra}))

    # four-state reset: the RTL as it is, and a copy with the skid buffers' resets taken out
    unreset = ("cdfa_skid_buffer.sv", r"^    if \(rst\) begin", "    if (1'b0) begin")
    for name, expected, edits in (("xcheck_good", True, []), ("xcheck_bad", False, [unreset])):
        files = rtl_copy(name, edits)
        label = "RTL" if expected else "skid buffers without reset"
        cases.append((f"xcheck: {label}", expected,
                      MAKE + ["xcheck", f"CHECK_RTL={files}", f"XCHECK_DIR=build/checks/tests/{name}"], None))

    # equivalence of a small two-clock block and of a copy with one gate inverted
    good_netlist, bad_netlist = equiv_case()
    for name, expected, netlist in (("equiv_good", True, good_netlist), ("equiv_bad", False, bad_netlist)):
        label = "synthesized case" if expected else "case with an XOR turned XNOR"
        cases.append((f"equiv: {label}", expected,
                      MAKE + ["equiv", "TOP=equiv_case", "EQUIV_THREADS=1", "EQUIV_WALL_S=300",
                              f"CHECK_NETLIST={netlist.relative_to(ROOT)}", "CHECK_RTL=tests/checks/equiv_case.sv",
                              f"EQUIV_DIR=build/checks/tests/{name}"], None))

    # hand-off SDC read alone on the views: as built, the mode's SDC, which sources its common file by a path that
    # an empty folder lacks, and the inlined SDC, which sources the sign-off command's helper
    for name, expected, sdc in (("hand-off SDC of mode func at the slow corner", True, VIEWS / "cdfa_func_slow.sdc"),
                                ("mode SDC sourcing its common file", False, ROOT / "constraints/cdfa_func.sdc"),
                                ("inlined SDC sourcing the sign-off helper", False, inlined_sdc())):
        report = WORK / f"handoff_{'good' if expected else sdc.stem}.ports"
        cases.append((f"handoff sdc: {name}", expected,
                      MAKE_VIEWS + ["check-handoff-sdc", f"VIEWS={VIEWS.relative_to(ROOT)}",
                                    f"HANDOFF_SDC={sdc.relative_to(ROOT)}", "HANDOFF_CORNER=slow",
                                    f"HANDOFF_REPORT={report.relative_to(ROOT)}"], None))

    # a case that fails while signoff/pending lists its key stays in the run as a listed miss
    pending = ROOT / "signoff/pending"
    listed = {line.split()[0] for line in pending.read_text().splitlines() if line.strip()} if pending.exists() else set()
    listed_misses = {}

    passed = failed = 0
    for label, expected, command, env in cases:
        status, output = run(command, env)
        verdict = [line for line in output.splitlines() if re.search(r"PASS|FAIL|Verdict|exit \d|MISS", line)]
        ok = (status == 0) == expected
        excused = not ok and listed_misses.get(label) in listed
        passed += ok
        failed += not ok and not excused
        state = "ok  " if ok else ("MISS (listed)" if excused else "MISS")
        print(f"{state} {label}: exit {status}, expected {'pass' if expected else 'fail'}")
        for line in verdict[-3:]:
            print(f"     {line.strip()[:160]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
