# -----------------------------------------------------------------------------
# test_check_floorplan.py
# The floorplan check against good and bad cases
# -----------------------------------------------------------------------------

import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = Path("tests/cases")
OUT = Path("build/check_floorplan")


def openroad(*words):
    return subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *map(str, words)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def check(case, *extra, level="slice"):
    database = OUT / f"{case}.odb"
    built = openroad("tests/build_case.py", CASES / f"{case}.json", database)
    assert built.returncode == 0, built.stdout + built.stderr
    if level == "slice":
        settings = ["--settings", CASES / "small_slice.mk", "--limits", "signoff/flm_slice.limits.toml", "--util", 20, 30, "--slvt", 20]
    else:
        settings = ["--settings", CASES / "small_top.mk", "--limits", "signoff/jishui_flm.limits.toml", "--slvt", 20]
    return openroad("tests/check_floorplan.py", "--level", level, "--odb", database, *settings, "--legal", *extra)


def failed(run):
    return set(re.findall(r"^FAIL (\S+?):?(?:\s|$)", run.stdout, re.M))


def line(run, item):
    found = re.search(rf"^(?:PASS|FAIL) {re.escape(item)}\b.*$", run.stdout, re.M)
    assert found, run.stdout
    return found[0]


SLICE_SPARES = ("--spares", 3)
TOP_SPARES = ("--spares", 5, "--spares-near", 2, 5)
SPARE_ITEMS = {"spares/clusters", "spares/count", "spares/ties", "spares/scan", "spares/region"}


@pytest.fixture(scope="module", autouse=True)
def folder():
    (ROOT / OUT).mkdir(parents=True, exist_ok=True)


def test_good_case_passes():
    run = check("small_slice")
    assert run.returncode == 0, run.stdout + run.stderr
    assert re.search(r"^\d+ passed, 0 failed$", run.stdout, re.M)


def test_good_case_passes_with_spares():
    run = check("small_slice", *SLICE_SPARES)
    assert run.returncode == 0, run.stdout + run.stderr
    assert re.search(r"^\d+ passed, 0 failed$", run.stdout, re.M)
    assert SPARE_ITEMS <= set(re.findall(r"^PASS (spares/\w+)", run.stdout, re.M))
    assert "30 unused gates tied and dont_touch, 0 used" in line(run, "spares/ties")


def test_too_few_spares_fail():
    run = check("small_slice", "--spares", 4)
    assert run.returncode == 1
    assert failed(run) == {"spares/count"}


def test_bad_spares_fail():
    run = check("small_slice_spares_bad", *SLICE_SPARES)
    assert run.returncode == 1
    assert failed(run) == SPARE_ITEMS | {"scan/coverage"}, run.stdout
    assert "incomplete cluster 02: nor1 is SDFHx1_ASAP7_75t_R" in line(run, "spares/clusters")
    assert "incomplete cluster 03: no nand1" in line(run, "spares/clusters")
    assert "spare_7_inv0 belongs to no cluster" in line(run, "spares/clusters")
    assert "spare_03_inv1 without dont_touch" in line(run, "spares/ties")
    assert "spare_00_nor0/B tied by u_tie_split" in line(run, "spares/ties")
    assert re.findall(r"^  used (\S+)$", run.stdout, re.M) == ["spare_01_buf0", "spare_02_nand0", "spare_02_nor1"]
    scan = line(run, "spares/scan")
    for fault in ("spare_02_nor1 is SDFHx1_ASAP7_75t_R", "spare_01_buf0/Y on chain net spare_chain",
                  "spare_02_nand0/B on scan control net scan_en"):
        assert fault in scan
    assert "spare_01_buf0/A" not in scan
    assert "no cluster in lane band 1" in line(run, "spares/region")
    assert "spare_00 outside the core (2 cells)" in line(run, "spares/region")


def test_bad_case_fails():
    run = check("small_slice_bad")
    assert run.returncode == 1
    assert failed(run) == {"layers/used", "floorplan/utilization", "macros/spacing", "macros/keepout",
                           "macros/orientation", "pins/sides", "scan/flops", "scan/chain/1", "scan/coverage"}


@pytest.mark.parametrize("kind, fails", [
    ("orientation", "macros/orientation"),
    ("keepout", "macros/keepout"),
    ("pin_side", "pins/sides"),
    ("layer", "layers/used"),
    ("scan_flop", "scan/flops"),
    ("chain", "scan/chain/0"),
    ("utilization", "floorplan/utilization"),
    ("slvt", "cells/slvt"),
])
def test_perturbed_copy_fails(kind, fails):
    run = check("small_slice", "--perturb", kind)
    assert run.returncode == 1
    assert fails in failed(run), run.stdout


@pytest.mark.parametrize("kind, fails", [
    ("spare_missing", "spares/clusters"),
    ("spare_scan", "spares/scan"),
    ("spare_region", "spares/region"),
])
def test_perturbed_spares_fail(kind, fails):
    run = check("small_slice", *SLICE_SPARES, "--perturb", kind)
    assert run.returncode == 1
    assert fails in failed(run), run.stdout


def test_used_spare_fails_on_a_base():
    run = check("small_slice", *SLICE_SPARES, "--perturb", "spare_used")
    assert run.returncode == 0, run.stdout
    run = check("small_slice", *SLICE_SPARES, "--spares-used", 0, "--perturb", "spare_used")
    assert run.returncode == 1
    assert failed(run) == {"spares/ties"}, run.stdout
    assert "2 gates used" in line(run, "spares/ties")


def test_good_top_passes():
    run = check("small_top", level="top")
    assert run.returncode == 0, run.stdout + run.stderr
    assert re.search(r"^\d+ passed, 0 failed$", run.stdout, re.M)


def test_good_top_passes_with_spares():
    run = check("small_top", *TOP_SPARES, level="top")
    assert run.returncode == 0, run.stdout + run.stderr
    assert re.search(r"^\d+ passed, 0 failed$", run.stdout, re.M)
    assert SPARE_ITEMS | {"spares/near"} <= set(re.findall(r"^PASS (spares/\w+)", run.stdout, re.M))
    distances = re.findall(r"^  spare_(\d\d) +([\d.]+) um$", run.stdout, re.M)
    assert [index for index, _ in distances] == ["00", "01", "03", "02", "04"]
    assert [float(distance) for _, distance in distances][:2] == [2.05, 4.40]


def test_missing_register_fails():
    run = check("small_top_bad", "--spares", 0, "--spares-near", 1, 5, level="top")
    assert run.returncode == 1
    assert "no ring node response register" in line(run, "spares/near")
    assert "no spare cells" in line(run, "spares/clusters")


@pytest.mark.parametrize("kind, fails", [
    ("spare_missing", "spares/clusters"),
    ("spare_scan", "spares/scan"),
    ("spare_region", "spares/region"),
    ("spare_near", "spares/near"),
])
def test_perturbed_top_spares_fail(kind, fails):
    run = check("small_top", *TOP_SPARES, "--perturb", kind, level="top")
    assert run.returncode == 1
    assert fails in failed(run), run.stdout


def test_bad_top_spares_fail():
    run = check("small_top_spares_bad", *TOP_SPARES, level="top")
    assert run.returncode == 1
    assert failed(run) == {"spares/clusters", "spares/count", "spares/ties", "spares/region", "spares/near"}, run.stdout
    ties = line(run, "spares/ties")
    assert "spare_00_inv0 on spare_00_low, which spare_00_tie alone must drive" in ties
    assert "spare_01_nand0 with A open" in ties
    assert "spare_04_inv0 on spare_04_low, which spare_04_tie alone must drive" in ties
    region = line(run, "spares/region")
    assert "spare_02 outside the spine (11 cells)" in region
    assert "spare_03 not placed (11 cells)" in region


def test_bad_top_fails():
    run = check("small_top_bad", level="top")
    assert run.returncode == 1
    assert failed(run) == {"pins/sides", "channels/width", "scan/chain/2", "scan/chain/3", "scan/chain/10"}
