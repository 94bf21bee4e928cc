# Timing summary checks
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow" / "full" / "timing_summary.py"

CLOCKS = {
    "clk_crossing": 40.08,
    "$glbnet$clk_proc": 120.25,
    "$glbnet$clk_word": 80.17,
    "$glbnet$clk_eth": 125.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
    "$glbnet$clk_crossing_pll": 40.08,
}


# Write a log shaped like nextpnr's
def write_seed(folder, seed, fmax=None, status=0, hold=0, routed=True, drop=None):
    lines = ["Info: Device utilisation:", "Info: \t        TRELLIS_COMB:   60000/  83640    71%"]
    if routed:
        lines += ["Info: Routing complete.", "Info: Router1 time 100.00s"]
    for name, target in CLOCKS.items():
        if name == drop:
            continue
        value = (fmax or {}).get(name, target * 1.2)
        verdict = "PASS" if value >= target else "FAIL"
        lines.append("Info: Max frequency for clock '%s': %.2f MHz (%s at %.2f MHz)" % (name, value, verdict, target))
    if hold:
        lines.append("Info: %d Hold/min time violations (showing 10 worst paths):" % hold)
    (folder / ("pnr_seed%d.log" % seed)).write_text("\n".join(lines) + "\n")
    (folder / ("pnr_seed%d.status" % seed)).write_text("%d\n" % status)


def run(folder, seeds):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)] + [str(seed) for seed in seeds],
                          capture_output=True, text=True)


def test_two_met_seeds_pass(tmp_path):
    for seed in (1, 2, 3, 4):
        write_seed(tmp_path, seed)
    result = run(tmp_path, [1, 2, 3, 4])
    assert result.returncode == 0, result.stdout


def test_failed_committed_seed_fails(tmp_path):
    write_seed(tmp_path, 1, fmax={"$glbnet$clk_proc": 110.0}, status=1)
    for seed in (2, 3, 4):
        write_seed(tmp_path, seed)
    assert run(tmp_path, [1, 2, 3, 4]).returncode == 1


def test_hold_violation_fails(tmp_path):
    write_seed(tmp_path, 1, hold=3)
    write_seed(tmp_path, 2)
    assert run(tmp_path, [1, 2]).returncode == 1


def test_missing_clock_fails(tmp_path):
    write_seed(tmp_path, 1, drop="$glbnet$clk_word")
    write_seed(tmp_path, 2)
    result = run(tmp_path, [1, 2])
    assert result.returncode == 1
    assert "not reported" in result.stdout


def test_unrouted_or_missing_log_fails(tmp_path):
    write_seed(tmp_path, 1, routed=False)
    write_seed(tmp_path, 2)
    result = run(tmp_path, [1, 2])
    assert result.returncode == 1
    assert "| 1 | exit 0 | no | not checked |" in result.stdout
    assert run(tmp_path, [1, 5]).returncode == 1


def test_only_committed_seed_fails(tmp_path):
    write_seed(tmp_path, 1)
    write_seed(tmp_path, 2, fmax={"$glbnet$clk_eth": 100.0}, status=1)
    assert run(tmp_path, [1, 2]).returncode == 1
