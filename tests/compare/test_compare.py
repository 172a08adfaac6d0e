"""Replays the recorded stimuli into the RTL and checks each trace against the reference model."""

import hashlib
import pathlib
import shutil
import subprocess
import sys
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import xbar_model as model  # noqa: E402

HARNESS = ROOT / "tests" / "compare" / "xbar_trace_tb.sv"
CELL_MODELS = [ROOT / "tb" / "cells" / "icg_cell_model.sv"]
CASES = sorted((ROOT / "tests" / "cases").glob("compare_*.txt"))
BUILD = ROOT / "build" / "compare"
THREADS = 2
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 60


def rtl_sources():
    sources = sorted((ROOT / "rtl").glob("*.sv"))
    # packages first, so every module that imports one finds it compiled
    return sorted(sources, key=lambda path: not path.stem.endswith("_pkg"))


@pytest.fixture(scope="module")
def harness():
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not on PATH")
    for name in ("xbar_top.sv", "xbar_tile.sv"):
        if not (ROOT / "rtl" / name).is_file():
            pytest.fail(f"rtl/{name} is missing, so there is no design to compare")

    sources = rtl_sources() + CELL_MODELS + [HARNESS]
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
               "-Wno-fatal", "--top-module", "xbar_trace_tb", "-Mdir", str(BUILD / "obj"),
               *map(str, sources)]

    # reuse the last build when neither the sources nor the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = BUILD / "build.sha256"
    binary = BUILD / "obj" / "Vxbar_trace_tb"
    BUILD.mkdir(parents=True, exist_ok=True)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary

    stamp.unlink(missing_ok=True)
    started = time.monotonic()
    log = BUILD / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=BUILD, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=BUILD_TIMEOUT)
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line][:20]
        pytest.fail(f"harness build failed (see {log}):\n" + "\n".join(errors))
    stamp.write_text(digest.hexdigest())
    print(f"harness built in {time.monotonic() - started:.1f} s")
    return binary


def run_case(binary, path):
    started = time.monotonic()
    result = subprocess.run([str(binary), f"+stimulus={path}", "+verilator+quiet"], cwd=BUILD,
                            capture_output=True, text=True, timeout=RUN_TIMEOUT)
    elapsed = time.monotonic() - started
    (BUILD / f"{path.stem}.trace").write_text(result.stdout)
    if result.returncode != 0:
        pytest.fail(f"{path.name}: simulation exited with {result.returncode}:\n{result.stderr[-2000:]}")

    # the simulator reports its own $finish after the harness's END record
    lines = result.stdout.splitlines()
    ends = [number for number, line in enumerate(lines) if line.startswith("END ")]
    if ends:
        tail = [line for line in lines[ends[0] + 1:] if line.strip()]
        stray = [line for line in tail if not line.startswith("- ")]
        if stray:
            pytest.fail(f"{path.name}: output after END is not the simulator's report: {stray[:3]}")
        lines = lines[:ends[0] + 1]
    return "\n".join(lines), elapsed


@pytest.mark.parametrize("path", CASES, ids=lambda path: path.stem)
def test_rtl_matches_model(harness, path):
    trace_text, elapsed = run_case(harness, path)
    stimulus = model.parse_stimulus(path.read_text())
    result = model.check(stimulus, model.parse_trace(trace_text))
    summary = ", ".join(f"{key} {value}" for key, value in sorted(result.stats.items()))
    print(f"{path.stem}: simulated in {elapsed:.2f} s; {summary}")
    assert result.passed, f"{path.name}: {len(result.errors)} mismatches\n" + "\n".join(result.errors)


def test_comparison_rejects_a_changed_flit(harness):
    # The model gets a stimulus with one flit's data changed while the RTL runs the
    # recorded one, so a comparison that cannot fail would show here.
    path = CASES[0]
    trace_text = run_case(harness, path)[0]
    stimulus = model.parse_stimulus(path.read_text())
    flit = next(flit for stream in stimulus.flits for flit in stream if flit.index == 3)
    sent = f"{flit.data:016x}"
    flit.data ^= 1 << 17
    result = model.check(stimulus, model.parse_trace(trace_text))
    assert not result.passed
    assert any(f"flit {sent} was never offered" in error for error in result.errors), result.errors


def test_recorded_stimuli_exist():
    assert CASES, "tests/cases holds no compare_*.txt"
