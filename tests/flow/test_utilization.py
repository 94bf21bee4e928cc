# Utilization check
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow" / "full" / "utilization.py"


def check(log):
    return subprocess.run([sys.executable, str(SCRIPT), str(log)], capture_output=True, text=True)


def run(tmp_path, lines):
    log = tmp_path / "pack.log"
    log.write_text("\n".join(["Info: Packing design...", "Info: Device utilisation:"] + lines +
                             ["Info: ", "Info: Program finished normally."]) + "\n")
    return check(log)


def test_design_within_the_device_passes(tmp_path):
    result = run(tmp_path, ["Info: \t              DP16KD:     191/    208    91%",
                            "Info: \t        TRELLIS_COMB:   73277/  83640    87%"])
    assert result.returncode == 0, result.stdout + result.stderr


def test_over_full_design_fails(tmp_path):
    result = run(tmp_path, ["Info: \t              DP16KD:     191/    208    91%",
                            "Info: \t        TRELLIS_COMB:   91002/  83640   108%"])
    assert result.returncode == 1
    assert "over the device: TRELLIS_COMB" in result.stdout


def test_missing_report_fails(tmp_path):
    log = tmp_path / "pack.log"
    log.write_text("Info: Packing design...\n")
    result = check(log)
    assert result.returncode == 1
    assert "no utilization report" in result.stderr


def test_unparsed_report_line_fails(tmp_path):
    result = run(tmp_path, ["Info: \t        TRELLIS_COMB: lots"])
    assert result.returncode == 1
    assert "unparsed line" in result.stderr
