"""Receive eye search of the RGMII port against the PHY's duty cycle and an unknown clock tree delay."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "rgmii_align"
SOURCES = [
    "rtl/common/reset_sync.sv",
    "rtl/eth/eth_crc32.sv",
    "rtl/eth/eth_rx.sv",
    "rtl/eth/eth_rx_align.sv",
    "rtl/top/itof_clocks.sv",
    "sim/ecp5/EHXPLLL.v",
    "sim/ecp5/IDDRX1F.v",
    "tb/eth/rgmii_align_tb.sv",
]
CHECK_FRAMES = 40
# the search may end up to one PLL step (167 ps) and a rounding step off the middle
CENTRE_TOLERANCE = 0.2


def run_case(name, duty, delay, fault=0):
    assert shutil.which("iverilog"), "iverilog is not installed"
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "align.log").unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", "tb.vvp", "-s", "rgmii_align_tb",
               f"-Prgmii_align_tb.DUTY={duty}", f"-Prgmii_align_tb.CLOCK_DELAY={delay}",
               f"-Prgmii_align_tb.CHECK_FRAMES={CHECK_FRAMES}", f"-Prgmii_align_tb.FAULT={fault}"] + \
        [str(ROOT / f) for f in SOURCES]
    result = subprocess.run(command, cwd=directory, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    result = subprocess.run(["vvp", "-n", "tb.vvp"], cwd=directory, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    line = re.search(r"^end (.*)$", (directory / "align.log").read_text(), re.M)
    assert line, result.stdout
    return {key: float(value) for key, value in (field.split("=") for field in line[1].split())}


def problems(end):
    """What is wrong with a finished search: not aligned, lost frames, or a sample off the middle."""
    found = []
    if end["aligned"] != 1:
        found.append("the search never aligned")
    if end["good"] != CHECK_FRAMES or end["bad"] != 0:
        found.append(f"{end['good']:.0f} good and {end['bad']:.0f} bad of {CHECK_FRAMES} frames after the search")
    half = (end["high"] - end["low"]) / 2
    margin = min(end["offset"] - end["low"], end["high"] - end["offset"])
    if margin < half - CENTRE_TOLERANCE:
        found.append(f"sample at {end['offset']:+.3f} ns leaves {margin:.3f} ns in an eye of "
                     f"{end['low']:+.3f} to {end['high']:+.3f} ns")
    return found


# RXC duty and the clock tree delay from PLL 4 to the cells, in ns
CASES = [(0.45, 0.7), (0.45, 3.4), (0.50, 2.3), (0.55, 0.7), (0.55, 3.4)]


@pytest.mark.parametrize("duty, delay", CASES, ids=[f"duty{d:.2f}_tree{t}" for d, t in CASES])
def test_search_centres_both_halves(duty, delay):
    end = run_case(f"duty{duty:.2f}_tree{delay}", duty, delay)
    assert problems(end) == []


# PHASESTEP cut off with the fixed phase outside the eye, and a search that
# parks on the late edge
FAULTS = [(1, 0.55, 3.0), (2, 0.55, 1.1)]


@pytest.mark.parametrize("fault, duty, delay", FAULTS, ids=["no_step", "late_edge"])
def test_planted_fault_fails(fault, duty, delay):
    end = run_case(f"fault{fault}", duty, delay, fault)
    assert problems(end) != []
