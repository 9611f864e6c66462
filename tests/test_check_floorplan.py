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


@pytest.fixture(scope="module", autouse=True)
def folder():
    (ROOT / OUT).mkdir(parents=True, exist_ok=True)


def test_good_case_passes():
    run = check("small_slice")
    assert run.returncode == 0, run.stdout + run.stderr
    assert re.search(r"^\d+ passed, 0 failed$", run.stdout, re.M)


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


def test_good_top_passes():
    run = check("small_top", level="top")
    assert run.returncode == 0, run.stdout + run.stderr
    assert re.search(r"^\d+ passed, 0 failed$", run.stdout, re.M)


def test_bad_top_fails():
    run = check("small_top_bad", level="top")
    assert run.returncode == 1
    assert failed(run) == {"pins/sides", "channels/width", "scan/chain/2", "scan/chain/3", "scan/chain/10"}
