# =============================================================================
# test_view_merge.py
# The partition view's merge of its hold and setup models
# =============================================================================
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "fdi_lane" / "view_merge.py"
CASES = ROOT / "tests" / "cases"


def merge(setup, output):
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(CASES / "view_merge_hold.lib"), str(CASES / setup),
         "100", "core_clk,rx_clk", str(output)],
        capture_output=True, text=True)


def test_setup_from_bound_hold_from_ideal_edge(tmp_path):
    output = tmp_path / "view.lib"
    result = merge("view_merge_setup.lib", output)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert 'values("-7.3")' in text and 'values("-40.7")' not in text
    assert 'values("71.5")' in text and 'values("40.2")' not in text
    assert 'values("314.5")' in text


def test_bound_on_data_inputs_only(tmp_path):
    output = tmp_path / "view.lib"
    assert merge("view_merge_setup.lib", output).returncode == 0
    pins = output.read_text().split("pin(")
    bounded = [pin.split('"')[1] for pin in pins[1:] if "max_transition : 100.0;" in pin]
    assert bounded == ["scan_in[0]"]


def test_refuses_models_that_differ_elsewhere(tmp_path):
    output = tmp_path / "view.lib"
    result = merge("view_merge_setup_bad.lib", output)
    assert result.returncode != 0
    assert "differ" in result.stderr
    assert not output.exists()
