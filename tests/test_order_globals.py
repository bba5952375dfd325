"""Global clock order on small hand-made netlists"""

import copy
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "order_globals.py"

PLAN = """
# net      globals
clk_core   0-7
clk_out    0-7
clk_rx     any
clk_phase  any
"""


def cell(kind, **connections):
    outputs = {"DCSOUT", "CLKO", "Q", "Z", "F", "DOA0", "CLKOP", "CLKOS"}
    return {"hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {port: "output" if port in outputs else "input" for port in connections},
            "connections": {port: [bit] for port, bit in connections.items()}}


def sample():
    """Two PLL outputs into a DCSC, three DCCAs, and their loads"""
    cells = {
        "u_pll": cell("EHXPLLL", CLKI=2, CLKFB=3, CLKOP=3, CLKOS=4),
        "u_core_select": cell("DCSC", CLK0=3, CLK1=4, SEL0="0", DCSOUT=10),
        "u_dcc_out": cell("DCCA", CLKI=5, CE="1", CLKO=11),
        "u_dcc_rx": cell("DCCA", CLKI=6, CE="1", CLKO=12),
        "u_dcc_phase": cell("DCCA", CLKI=7, CE="1", CLKO=13),
        "core_ff": cell("TRELLIS_FF", CLK=10, DI=20, Q=21),
        "core_ram": cell("DP16KD", CLKA=10, CLKB=11, DOA0=22),
        "out_ff": cell("TRELLIS_FF", CLK=11, DI=22, Q=23),
        "rx_ff": cell("TRELLIS_FF", CLK=12, DI=20, Q=24),
        "rx_fifo": cell("TRELLIS_DPR16X4", WCK=12, DI0=24, DO0=25),
        "rx_iddr": cell("IDDRX1F", SCLK=12, D=8, Q0=26),
        "phase_ff": cell("TRELLIS_FF", CLK=13, DI=27, Q=27),
        "lut": cell("LUT4", A=21, B=23, Z=20),
    }
    names = {"clk_core": 10, "clk_out": 11, "clk_rx": 12, "clk_phase": 13, "pll_op": 3, "pll_os": 4,
             "out_source": 5, "rx_source": 6, "phase_source": 7}
    netnames = {name: {"hide_name": 0, "bits": [bit], "attributes": {}} for name, bit in names.items()}
    return {"creator": "hand-made sample",
            "modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "ports": {}, "cells": cells, "netnames": netnames}}}


def run(tmp_path, netlist, plan=PLAN):
    source = tmp_path / "synth.json"
    source.write_text(json.dumps(netlist))
    output = tmp_path / "ordered.json"
    command = [sys.executable, str(SCRIPT), str(source), str(output)]
    if plan is not None:
        (tmp_path / "plan.txt").write_text(plan)
        command += ["--plan", str(tmp_path / "plan.txt")]
    print("running " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result, output


def walk_order(cells):
    """Buffers in the order nextpnr 0.11.1 walks them: last name first"""
    buffers = [name for name, value in cells.items() if value["type"] in ("DCCA", "DCSC")]
    return [name.split(".", 1)[1] for name in sorted(buffers, reverse=True)]


def test_sample_is_reordered(tmp_path):
    netlist = sample()
    result, output = run(tmp_path, netlist)
    assert result.returncode == 0, result.stderr
    ordered = json.loads(output.read_text())
    cells = ordered["modules"]["top"]["cells"]

    # Buffers of nets that need globals 0 to 7 come first, the others after them in plan order
    assert walk_order(cells) == ["u_core_select", "u_dcc_out", "u_dcc_rx", "u_dcc_phase"]
    renamed = [name for name in cells if name.startswith("!")]
    assert len(renamed) == 4
    assert max(renamed) < min(name for name in cells if not name.startswith("!"))
    assert "walked first: DCSC input pll_op" in result.stdout
    assert "walked  3: clk_core, u_core_select renamed !03.u_core_select, needs 0-7" in result.stdout

    # Nothing but the buffer names changes
    restored = copy.deepcopy(ordered)
    module = restored["modules"]["top"]
    module["cells"] = {name.split(".", 1)[1] if name.startswith("!") else name: value
                       for name, value in module["cells"].items()}
    assert restored == netlist


def test_missing_buffer_fails(tmp_path):
    netlist = sample()
    cells = netlist["modules"]["top"]["cells"]
    del cells["u_dcc_rx"]
    for value in cells.values():
        for port, bits in value["connections"].items():
            value["connections"][port] = [6 if bit == 12 else bit for bit in bits]
    netlist["modules"]["top"]["netnames"]["clk_rx"]["bits"] = [6]
    result, output = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "no DCCA or DCSC drives the planned nets clk_rx" in result.stderr
    assert not output.exists()


def test_board_plan_needs_board_buffers(tmp_path):
    result, output = run(tmp_path, sample(), plan=None)
    assert result.returncode == 1
    assert "no DCCA or DCSC drives the planned nets" in result.stderr
    assert "g_board[0].u_rx.clk_rx" in result.stderr
    assert not output.exists()


def test_unbuffered_clock_pin_fails(tmp_path):
    netlist = sample()
    netlist["modules"]["top"]["cells"]["stray_ff"] = cell("TRELLIS_FF", CLK=8, DI=20, Q=30)
    result, _ = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "clock pins on nets without a DCCA or DCSC: net 8 (1 TRELLIS_FF.CLK)" in result.stderr


def test_memory_on_an_any_net_fails(tmp_path):
    netlist = sample()
    netlist["modules"]["top"]["cells"]["rx_ram"] = cell("DP16KD", CLKA=12, CLKB=12, DOA0=31)
    result, _ = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "clk_rx is planned for any global but drives 1 DP16KD.CLKA, 1 DP16KD.CLKB" in result.stderr


def test_more_than_eight_low_globals_fails(tmp_path):
    netlist = sample()
    cells = netlist["modules"]["top"]["cells"]
    plan = PLAN
    for index in range(5):
        bit = 40 + index
        cells[f"u_dcc_extra{index}"] = cell("DCCA", CLKI=2, CE="1", CLKO=bit)
        cells[f"extra_ram{index}"] = cell("DP16KD", CLKA=bit, DOA0=50 + index)
        netlist["modules"]["top"]["netnames"][f"clk_extra{index}"] = {"hide_name": 0, "bits": [bit],
                                                                       "attributes": {}}
        plan += f"clk_extra{index} 0-7\n"
    result, _ = run(tmp_path, netlist, plan)
    assert result.returncode == 1
    assert "9 nets need globals 0 to 7, there are 8" in result.stderr


def test_netlist_without_buffers_fails(tmp_path):
    netlist = sample()
    cells = netlist["modules"]["top"]["cells"]
    for name in [name for name, value in cells.items() if value["type"] in ("DCCA", "DCSC")]:
        del cells[name]
    result, _ = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "no DCCA or DCSC cells" in result.stderr


def test_renamed_netlist_is_refused(tmp_path):
    result, output = run(tmp_path, sample())
    assert result.returncode == 0, result.stderr
    again, _ = run(tmp_path, json.loads(output.read_text()))
    assert again.returncode == 1
    assert "already renamed" in again.stderr


def test_bad_plan_line_fails(tmp_path):
    result, _ = run(tmp_path, sample(), PLAN + "clk_extra 8-15\n")
    assert result.returncode == 1
    assert "expected '<net> 0-7' or '<net> any'" in result.stderr


def tool(command, cwd):
    print("running " + " ".join(str(item) for item in command), flush=True)
    result = subprocess.run([str(item) for item in command], cwd=cwd, capture_output=True, text=True)
    print(result.stdout[-3000:] + result.stderr[-3000:])
    return result


def test_reduced_board_gets_all_sixteen_globals(tmp_path):
    cases = ROOT / "tests" / "cases" / "globals"
    cells = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()) / "ecp5" / "cells_bb.v"
    synthesis = tool(["yosys", "-q", "-p", f"read_verilog {cells}; read_verilog {cases / 'board_clocks.v'}; "
                      "synth_ecp5 -top board_clocks -json synth.json"], tmp_path)
    assert synthesis.returncode == 0

    ordering = tool([sys.executable, SCRIPT, "synth.json", "ordered.json", "--plan", cases / "board_clocks.plan"],
                    tmp_path)
    assert ordering.returncode == 0

    # Place and route both netlists; only the ordered one may get every clock onto a global
    for name in ("synth", "ordered"):
        placement = tool(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", f"{name}.json",
                          "--lpf", cases / "board_clocks.lpf", "--write", f"{name}_routed.json",
                          "--log", f"{name}.log", "--quiet"], tmp_path)
        assert placement.returncode == 0

    check = ROOT / "scripts" / "check_globals.py"
    ordered = tool([sys.executable, check, "--log", "ordered.log", "--netlist", "ordered_routed.json"], tmp_path)
    assert ordered.returncode == 0
    assert "(16 of 16, 8 of the 8 fabric-capable ones)" in ordered.stdout
    for net, number in (("clk_core", 4), ("clk_out", 5), ("clk_eth", 6), ("clk_sdram", 7), ("clk_phase", 15)):
        row = next(line for line in ordered.stdout.splitlines() if line.startswith(f"| `{net}` |"))
        assert row.endswith(f"| {number} | global |"), row

    unordered = tool([sys.executable, check, "--log", "synth.log", "--netlist", "synth_routed.json"], tmp_path)
    assert unordered.returncode == 1
    assert "has no routing at all" in unordered.stderr


def test_low_plan_for_flop_clock_is_noted(tmp_path):
    result, _ = run(tmp_path, sample(), PLAN.replace("clk_phase  any", "clk_phase  0-7"))
    assert result.returncode == 0, result.stderr
    assert "note: clk_phase is planned for globals 0 to 7 but its loads could take any global" in result.stdout
