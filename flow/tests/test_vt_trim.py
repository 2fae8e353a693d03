"""Tests of the clock trim's choice (flow/vt_trim.py) on a small tree."""
import subprocess
import sys
from pathlib import Path

import pytest

FLOW = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(FLOW))
import vt_trim  # noqa: E402

CELLS = """cell\tmaster\tparent\tcandidate\tslow\tfast\ttypical
root\tBUFx12_ASAP7_75t_L\t-\t1\t5\t2\t3
a\tBUFx12_ASAP7_75t_L\troot\t1\t5\t2\t3
b\tBUFx12_ASAP7_75t_L\troot\t1\t5\t2\t3
la\tBUFx12_ASAP7_75t_L\ta\t1\t6\t3\t4
lb\tBUFx12_ASAP7_75t_L\tb\t1\t6\t3\t4
"""


def sinks(late_ps):
    rows = ["pin\tinst\tleaf\tmacro\tport\tslow\tfast\ttypical"]
    rows.append(f"p1/CLK\tp1\tla\t0\t1\t{500 + late_ps}\t{300 + late_ps}\t{400 + late_ps}")
    for i in range(20):
        rows.append(f"r{i}/CLK\tr{i}\tlb\t0\t0\t500\t300\t400")
    rows.append("m0/clk\tm0\tlb\t1\t0\t520\t320\t420")
    return "\n".join(rows) + "\n"


def write(tmp_path, late_ps, paths):
    (tmp_path / "cells.tsv").write_text(CELLS)
    (tmp_path / "sinks.tsv").write_text(sinks(late_ps))
    (tmp_path / "paths.tsv").write_text("check\tcorner\tstart\tend\tslack\n" + paths)
    tree = vt_trim.Tree(tmp_path / "cells.tsv", tmp_path / "sinks.tsv")
    table = vt_trim.Paths(tmp_path / "paths.tsv", tree)
    return tree, table


def test_late_port_register_gets_its_own_branch(tmp_path):
    tree, paths = write(tmp_path, 48, "")
    swaps, _ = vt_trim.choose(tree, paths, paths)
    names = {tree.names[cell] for cell in swaps}
    # The root moves every sink alike and helps nothing; the port's own branch is taken.
    assert "root" not in names and "b" not in names and "lb" not in names
    assert names & {"a", "la"}


def test_in_window_takes_nothing(tmp_path):
    tree, paths = write(tmp_path, 10, "")
    swaps, _ = vt_trim.choose(tree, paths, paths)
    assert swaps == {}


def test_hold_guard_blocks_the_swap(tmp_path):
    # A hold path launched by the late port register with 4 ps at FF: any swap above it would
    # take at least 2 ps and leave less than the 3 ps margin.
    tree, paths = write(tmp_path, 48, "hold\tfast\tp1\tr0\t4.0\n")
    swaps, lines = vt_trim.choose(tree, paths, paths)
    assert swaps == {}
    assert any("1 port registers no ancestor could help" in line for line in lines)


def test_setup_path_gains_from_an_earlier_launch(tmp_path):
    tree, paths = write(tmp_path, 48, "setup\tslow\tp1\tr0\t-3.0\n")
    swaps, _ = vt_trim.choose(tree, paths, paths)
    state = vt_trim.State(tree, paths)
    for cell in swaps:
        state.sink_gain = state.trial(cell)
    assert state.path_slack(state.sink_gain)[0] > 0


def test_short_row_is_refused(tmp_path):
    (tmp_path / "cells.tsv").write_text(CELLS + "x\tBUFx12_ASAP7_75t_L\troot\n")
    (tmp_path / "sinks.tsv").write_text(sinks(0))
    result = subprocess.run([sys.executable, str(FLOW / "vt_trim.py"), "--cells", str(tmp_path / "cells.tsv"),
                             "--sinks", str(tmp_path / "sinks.tsv"), "--report"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "fields" in result.stderr


def test_late_sink_is_pulled_in_without_moving_the_earliest(tmp_path):
    # An SRAM clock pin 78 ps after the registers, on a leaf of its own: only that leaf may
    # change, since every cell above it also drives the earliest registers.
    (tmp_path / "cells.tsv").write_text(CELLS + "lm\tBUFx12_ASAP7_75t_L\tb\t1\t6\t3\t4\n")
    rows = sinks(0).replace("m0/clk\tm0\tlb\t1\t0\t520\t320\t420", "m0/clk\tm0\tlm\t1\t0\t578\t320\t420")
    (tmp_path / "sinks.tsv").write_text(rows)
    (tmp_path / "paths.tsv").write_text("check\tcorner\tstart\tend\tslack\n")
    tree = vt_trim.Tree(tmp_path / "cells.tsv", tmp_path / "sinks.tsv")
    paths = vt_trim.Paths(tmp_path / "paths.tsv", tree)
    swaps, lines = vt_trim.choose(tree, paths, paths)
    assert {tree.names[cell] for cell in swaps} == {"lm"}
    assert any("estimate at slow: spread over all sinks 72.0 ps" in line for line in lines)
