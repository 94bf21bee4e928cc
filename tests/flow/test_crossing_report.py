# Crossing report checks
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow" / "full" / "crossing_report.py"


def run(tmp_path, lines, routed=True):
    log = tmp_path / "pnr.log"
    head = ["Info: Max delay posedge $glbnet$clk_proc -> posedge $glbnet$clk_word: 20.00 ns"]
    body = ["Info: Routing complete."] if routed else []
    log.write_text("\n".join(head + body + lines) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(log)], capture_output=True, text=True)


def test_listed_crossings_within_bounds_pass(tmp_path):
    result = run(tmp_path, ["Info: Max delay posedge $glbnet$clk_proc        -> posedge $glbnet$clk_word: 3.75 ns",
                            "Info: Max delay posedge clk_crossing -> negedge $glbnet$clk_word: 1.49 ns"])
    assert result.returncode == 0, result.stdout


def test_crossing_over_its_bound_fails(tmp_path):
    result = run(tmp_path, ["Info: Max delay posedge $glbnet$clk_proc -> posedge $glbnet$clk_eth : 8.44 ns"])
    assert result.returncode == 1
    assert "over" in result.stdout


def test_unlisted_crossing_fails(tmp_path):
    result = run(tmp_path, ["Info: Max delay posedge $glbnet$clk_proc -> posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN: 1.00 ns"])
    assert result.returncode == 1
    assert "not in the crossing table" in result.stdout


def test_unrouted_log_fails(tmp_path):
    assert run(tmp_path, [], routed=False).returncode == 1


def test_log_without_crossings_fails(tmp_path):
    assert run(tmp_path, []).returncode == 1


def test_unlisted_unclocked_source_fails(tmp_path):
    result = run(tmp_path, ["Info: Max delay <async> -> posedge $glbnet$clk_word: 30.00 ns",
                            "Info: Max delay <async> -> posedge $glbnet$clk_proc: 45.00 ns",
                            "Info: Max delay posedge clk_proc -> posedge clk_word: 3.75 ns"])
    assert result.returncode == 1
    assert "| <async> | posedge clk_proc | 45.00 | | not in the crossing table |" in result.stdout
    assert "| <async> | posedge clk_word | 30.00 | 12.4 | over |" in result.stdout


def test_listed_unclocked_source_within_bound_passes(tmp_path):
    result = run(tmp_path, ["Info: Max delay <async> -> posedge $glbnet$clk_word: 5.20 ns"])
    assert result.returncode == 0, result.stdout


def test_removed_word_to_ethernet_crossing_fails(tmp_path):
    result = run(tmp_path, ["Info: Max delay posedge $glbnet$clk_word -> posedge $glbnet$clk_eth: 1.00 ns"])
    assert result.returncode == 1
    assert "not in the crossing table" in result.stdout


def test_unparsed_delay_line_fails(tmp_path):
    result = run(tmp_path, ["Info: Max delay from somewhere to elsewhere: 1.00 ns"])
    assert result.returncode == 1
    assert "unparsed line" in result.stderr
