# -----------------------------------------------------------------------------
# test_flat_timing.py
# Flat timing check against good and faulty small inputs
# -----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/flat_small"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def corner_libraries(corner):
    return " ".join(str(LIBERTY / name) for name in (
        f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
        f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz",
        f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"))


def environment(**changes):
    if not LIBERTY.is_dir():
        pytest.fail(f"no ASAP7 Liberty under {LIBERTY}")
    values = dict(os.environ, LIBS_SS=corner_libraries("SS"), LIBS_FF=corner_libraries("FF"),
                  MACRO_LIBS=str(LIBERTY / "fakeregfile_128x64.lib"))
    for name, value in changes.items():
        if value is None:
            values.pop(name, None)
        else:
            values[name] = value
    return values


def flat_timing(out, *words, top_spef=CASE / "top.spef", slice_spef=CASE / "slice.spef",
                sdc_dir=CASE, slice_netlist=CASE / "slice.v", env=None):
    command = [sys.executable, "tests/flat_timing.py", "--out", out,
               "--top-netlist", CASE / "top.v", "--slice-netlist", slice_netlist,
               "--top-spef", f"slow={top_spef}", "--top-spef", f"fast={top_spef}",
               "--slice-spef", f"slow={slice_spef}", "--slice-spef", f"fast={slice_spef}",
               "--sdc-dir", sdc_dir, "--top", "flat_top", "--block", "flat_slice", *words]
    return subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True,
                          timeout=120, env=env or environment())


def failed(result):
    return set(re.findall(r"^FAIL (.+?)(?::|$)", result.stdout, re.M))


def closing(result):
    return re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)[-1]


def line(result, name):
    return re.search(rf"^(PASS|FAIL) {re.escape(name)}: (.*)$", result.stdout, re.M).groups()


def fake_sta(folder, body):
    program = folder / "fake_sta"
    program.write_text(body)
    program.chmod(0o755)
    return program


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    out = tmp_path_factory.mktemp("good")
    return out, flat_timing(out)


# -----------------------------------------------------------------------------
# Good input
# -----------------------------------------------------------------------------

def test_small_passes(good):
    out, result = good
    assert result.returncode == 0, result.stdout + result.stderr
    assert closing(result) == ("28", "0")
    assert line(result, "func/slow boundary setup")[1].startswith(
        "worst +244.2 ps u_slice1 to top (u_slice1/launch_reg/QN to output_reg/D)")
    assert line(result, "func/fast boundary hold")[1].startswith(
        "worst +14.5 ps top to u_slice0 (input_reg/QN to u_slice0/capture_reg/D)")
    assert line(result, "scan_shift/slow clock sinks") == (
        "PASS", "7 register and SRAM clock pins on 1 clocks, each with its latency")
    assert line(result, "func/slow parasitics")[1].endswith("(63 drivers without load)")
    assert ("func/slow clk insertion min/mean/max ps: flat 87.8/135.9/184.4 spread 96.7 (7), "
            "top 87.8/88.3/88.7 spread 0.9 (3), u_slice0 158.7/171.6/184.4 spread 25.8 (2)") in result.stdout
    for name in ("func_slow", "func_fast", "scan_shift_slow", "scan_shift_fast"):
        assert (out / f"{name}.rpt").read_text().endswith("end\n")
        assert "Worst hold paths across levels" in (out / f"{name}.paths.rpt").read_text()


# -----------------------------------------------------------------------------
# Timing faults
# -----------------------------------------------------------------------------

def test_short_period_fails_setup(tmp_path):
    (tmp_path / "func.sdc").write_text((CASE / "func.sdc").read_text().replace("-period 500", "-period 250"))
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", sdc_dir=tmp_path)
    assert result.returncode == 1
    assert failed(result) == {"func/slow setup", "func/slow boundary setup"}
    assert line(result, "func/slow boundary setup")[1].startswith("worst -5.8 ps u_slice1 to top")


def test_mode_constraints_by_file(tmp_path):
    short = tmp_path / "short.sdc"
    short.write_text((CASE / "func.sdc").read_text().replace("-period 500", "-period 250"))
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", "--sdc", f"func={short}")
    assert result.returncode == 1
    assert failed(result) == {"func/slow setup", "func/slow boundary setup"}


def test_late_slice_clock_fails_hold(tmp_path):
    # One copy's clock branch at the top gets a resistive wire, so that copy
    # is clocked about 100 ps after the top and the other copy
    spef = tmp_path / "top.spef"
    text = (CASE / "top.spef").read_text()
    spef.write_text(text.replace("5 clk_tree:3 u_slice0:clk 5\n", "5 clk_tree:3 u_slice0:clk 100000\n"))
    assert spef.read_text() != text
    result = flat_timing(tmp_path / "out", "--modes", "func", top_spef=spef)
    assert result.returncode == 1
    assert failed(result) == {"func/slow hold", "func/slow boundary hold", "func/fast hold", "func/fast boundary hold"}
    assert line(result, "func/fast boundary hold")[1].startswith("worst -93.1 ps top to u_slice0")
    assert "u_slice0 265.5/279.0/292.6 spread 27.1 (2), u_slice1 156.9/169.8/182.7" in result.stdout


def test_hold_limit_from_command_line(tmp_path):
    result = flat_timing(tmp_path, "--modes", "func", "--corners", "slow", "--hold-slack", "50")
    assert result.returncode == 1
    assert failed(result) == {"func/slow hold", "func/slow boundary hold"}
    assert "endpoints below 50 ps" in line(result, "func/slow hold")[1]


# -----------------------------------------------------------------------------
# Parasitics and clocks
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("net, detail", [
    ("link", "0 loaded nets without parasitics, 1 with loads left out, first u_slice0/out_stage/Y"),
    ("merged", "1 loaded nets without parasitics, 0 with loads left out, first merge/Y"),
])
def test_missing_parasitics_fail(tmp_path, net, detail):
    spef = tmp_path / "top.spef"
    text = (CASE / "top.spef").read_text()
    spef.write_text(re.sub(rf"\*D_NET {net} .*?\*END\n\n?", "", text, flags=re.S))
    assert len(spef.read_text()) < len(text)
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", top_spef=spef)
    assert result.returncode == 1
    assert failed(result) == {"func/slow parasitics"}
    assert line(result, "func/slow parasitics")[1].startswith(detail)


def test_clock_gate_held_open_fails(tmp_path):
    # sta passes no edge through a clock gate whose test enable is held at 1,
    # so the registers behind it are untimed and the check must say so
    text = (CASE / "scan_shift.sdc").read_text()
    (tmp_path / "scan_shift.sdc").write_text(text + "\nset_case_analysis 1 [get_ports scan_en]\n")
    result = flat_timing(tmp_path / "out", "--modes", "scan_shift", "--corners", "slow", sdc_dir=tmp_path)
    assert result.returncode == 1
    assert failed(result) == {"scan_shift/slow clock sinks"}
    assert line(result, "scan_shift/slow clock sinks")[1] == (
        "2 register and SRAM clock pins get no clock edge, first u_slice0/launch_reg/CLK "
        "behind u_slice0/clock_gate")


def test_gate_test_pin_times_the_gated_registers(tmp_path):
    # With the gate's own test enable set to 0, the gate passes its clock
    # and the registers behind it are timed again
    text = (CASE / "scan_shift.sdc").read_text()
    (tmp_path / "scan_shift.sdc").write_text(text + "\nset_case_analysis 1 [get_ports scan_en]\n")
    result = flat_timing(tmp_path / "out", "--modes", "scan_shift", "--corners", "slow",
                         "--gate-test-pin", "scan_shift=ICG*:SE", sdc_dir=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift/slow clock sinks" not in failed(result)


# -----------------------------------------------------------------------------
# Runs that cannot finish
# -----------------------------------------------------------------------------

def test_missing_netlist_fails(tmp_path):
    result = flat_timing(tmp_path, "--modes", "func", slice_netlist=tmp_path / "none.v")
    assert result.returncode == 1
    assert closing(result) == ("0", "2")
    assert failed(result) == {"func/slow inputs", "func/fast inputs"}
    assert "none.v" in line(result, "func/slow inputs")[1]


def test_unset_libraries_fail(tmp_path):
    result = flat_timing(tmp_path, "--modes", "func", env=environment(LIBS_FF=None))
    assert result.returncode == 1
    assert failed(result) == {"func/fast inputs"}
    assert line(result, "func/fast inputs")[1] == "missing $LIBS_FF (not set)"


def test_sta_error_fails(tmp_path):
    (tmp_path / "func.sdc").write_text((CASE / "func.sdc").read_text() + "\nset_clock_latencyy 20 [all_clocks]\n")
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", sdc_dir=tmp_path)
    assert result.returncode == 1
    assert closing(result) == ("0", "1")
    assert line(result, "func/slow run")[1].startswith("sta exited with 1: Error")


def test_sta_crash_fails(tmp_path):
    program = fake_sta(tmp_path, "#!/bin/sh\nkill -SEGV $$\n")
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", "--sta", program)
    assert result.returncode == 1
    assert line(result, "func/slow run")[1].startswith("sta crashed (SIGSEGV)")


def test_sta_missing_fails(tmp_path):
    result = flat_timing(tmp_path, "--modes", "func", "--corners", "slow", "--sta", tmp_path / "none")
    assert result.returncode == 1
    assert line(result, "func/slow run")[1].startswith("sta did not start")


def test_timeout_fails(tmp_path):
    program = fake_sta(tmp_path, "#!/bin/sh\nexec sleep 60\n")
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", "--sta", program,
                         "--timeout", "1")
    assert result.returncode == 1
    assert line(result, "func/slow run")[1].startswith("sta timed out after 1 s")


# -----------------------------------------------------------------------------
# Reports that cannot be read
# -----------------------------------------------------------------------------

def replay(tmp_path, report):
    # A stand-in for sta that writes the given report where the session
    # script asks for it
    (tmp_path / "report.txt").write_text(report)
    return fake_sta(tmp_path, f"""#!{sys.executable}
import re, sys
script = open(sys.argv[-1]).read()
for name in ("report_file", "paths_file"):
    path = re.search(r"^set " + name + r" [{{](.*)[}}]$", script, re.M).group(1)
    open(path, "w").write(open({str(tmp_path / "report.txt")!r}).read() if name == "report_file" else "")
""")


def test_replayed_good_report_passes(tmp_path, good):
    out, _ = good
    program = replay(tmp_path, (out / "func_slow.rpt").read_text())
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", "--sta", program)
    assert result.returncode == 0, result.stdout
    assert closing(result) == ("7", "0")


def test_unparsed_line_fails(tmp_path, good):
    out, _ = good
    report = (out / "func_slow.rpt").read_text().replace("unclocked 0\n", "unclocked 0\nclock tree: 7 sinks\n")
    program = replay(tmp_path, report)
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", "--sta", program)
    assert result.returncode == 1
    assert closing(result) == ("0", "1")
    assert re.match(r"1 lines cannot be parsed, first line \d+: clock tree: 7 sinks$",
                    line(result, "func/slow report")[1])


def test_missing_section_fails(tmp_path, good):
    out, _ = good
    report = "".join(text for text in (out / "func_slow.rpt").read_text().splitlines(True)
                     if not text.startswith(("skew", "path hold")))
    program = replay(tmp_path, report)
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", "--sta", program)
    assert result.returncode == 1
    assert line(result, "func/slow report") == ("FAIL", "sections missing: setup skew, hold paths, hold skew")


def test_unfinished_report_fails(tmp_path, good):
    out, _ = good
    report = (out / "func_slow.rpt").read_text().replace("end\n", "")
    program = replay(tmp_path, report)
    result = flat_timing(tmp_path / "out", "--modes", "func", "--corners", "slow", "--sta", program)
    assert result.returncode == 1
    assert line(result, "func/slow report") == ("FAIL", "sections missing: end")
