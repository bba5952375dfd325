"""Planted fault table tests"""

import importlib.util
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mutants.py"

spec = importlib.util.spec_from_file_location("mutants", SCRIPT)
mutants = importlib.util.module_from_spec(spec)
spec.loader.exec_module(mutants)

COUNTER = """\
// Small counter

module counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic [7:0] limit,
  output logic [7:0] count,
  output logic       wrap
);

  logic [7:0] next_count;

  assign next_count = count + 8'd1;
  assign wrap = enable && count == limit;

  always_ff @(posedge clk) begin
    if (rst)
      count <= 8'd0;
    else if (enable)
      count <= wrap ? 8'd0 : next_count;
  end

endmodule
"""

BOARD_LPF = """\
# Clocks
FREQUENCY PORT "clk" 80 MHZ;

# Lanes
LOCATE COMP "lane[0]" SITE "A1";
IOBUF PORT "lane[0]" IO_TYPE=LVDS;
LOCATE COMP "lane[1]" SITE "A2";
IOBUF PORT "lane[1]" IO_TYPE=LVDS;
LOCATE COMP "led" SITE "B1";
"""

BUILD_SH = """\
#!/usr/bin/env bash
# Build
set -euo pipefail
nextpnr-ecp5 --85k --seed 3 --speed 8 \\
  --lpf constraints/board.lpf --pack-only
"""

# Check that fails on any change to the counter, and one that prints a build marker
CMP_CHECK = "cmp -s rtl/counter.sv tests/golden/counter.sv"
MARKER_CHECK = ("cmp -s rtl/counter.sv tests/golden/counter.sv || "
                "{ echo 'mutant build error: counter does not elaborate'; exit 1; }")
HANG_CHECK = "cmp -s rtl/counter.sv tests/golden/counter.sv || sleep 30"


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def fake_iodb(folder):
    # Sites A1 and A2 in bank 6, B1 in bank 7
    sites = {"A1": (10, 0, "A"), "A2": (10, 0, "B"), "B1": (20, 0, "A")}
    banks = {"A1": 6, "A2": 6, "B1": 7}
    data = {
        "packages": {mutants.PACKAGE: {name: {"row": r, "col": c, "pio": p}
                                       for name, (r, c, p) in sites.items()}},
        "pio_metadata": [{"row": r, "col": c, "pio": p, "bank": banks[name]}
                         for name, (r, c, p) in sites.items()],
    }
    path = folder / "iodb.json"
    path.write_text(json.dumps(data))
    return path


@pytest.fixture
def repo(tmp_path, monkeypatch):
    root = tmp_path / "repo"
    write(root / "rtl" / "counter.sv", COUNTER)
    write(root / "tests" / "golden" / "counter.sv", COUNTER)
    write(root / "constraints" / "board.lpf", BOARD_LPF)
    write(root / "flow" / "build.sh", BUILD_SH)
    write(root / "doc" / "notes.rst", "Notes\n=====\n")
    write(root / ".gitignore", "build\n")
    subprocess.run(["git", "init", "-q", str(root)], check=True)
    subprocess.run(["git", "-C", str(root), "add", "rtl", "tests", "constraints", "flow", ".gitignore"],
                   check=True)
    monkeypatch.setenv("TRELLIS_DB", str(fake_iodb(tmp_path)))
    return root


def tool(root, *arguments, expect=None, timeout=120):
    command = [sys.executable, str(SCRIPT), "--root", str(root), *map(str, arguments)]
    print("running:", " ".join(command[2:]), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    print(result.stdout + result.stderr, flush=True)
    if expect is not None:
        assert result.returncode == expect, result.stdout + result.stderr
    return result


def rows(root):
    table = mutants.Table(root / "tests" / "mutants.tsv")
    return table.rows


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def draw_counter(root, count=1, seed=1, check=CMP_CHECK):
    return tool(root, "draw", "--count", count, "--seed", seed, "--files", "rtl/*.sv",
                "--check", check, expect=0)


# Drawing

def test_draw_is_deterministic(repo, tmp_path):
    other = tmp_path / "other"
    shutil.copytree(repo, other)
    draw_counter(repo, count=4, seed=11)
    draw_counter(other, count=4, seed=11)
    first = (repo / "tests" / "mutants.tsv").read_text()
    assert first == (other / "tests" / "mutants.tsv").read_text()
    assert [row.id for row in rows(repo)] == ["1", "2", "3", "4"]
    assert all(row.status == "listed" and row.check == CMP_CHECK for row in rows(repo))

    # Draw again with another seed into a fresh table
    third = tmp_path / "third"
    shutil.copytree(repo, third)
    (third / "tests" / "mutants.tsv").unlink()
    draw_counter(third, count=4, seed=12)
    assert [(r.anchor, r.operator) for r in rows(third)] != [(r.anchor, r.operator) for r in rows(repo)]


def test_draw_only_adds_and_never_repeats(repo):
    path = repo / "rtl" / "counter.sv"
    path.write_text(path.read_text().replace("endmodule", "  assign spare = 1'b0;\n  assign spare = 1'b0;\nendmodule"))
    draw_counter(repo, count=2, seed=5)
    before = (repo / "tests" / "mutants.tsv").read_text()
    draw_counter(repo, count=1, seed=5)
    after = (repo / "tests" / "mutants.tsv").read_text()
    assert after.startswith(before)

    # Exhaust every line and operator
    while tool(repo, "draw", "--count", 1, "--seed", 9, "--files", "rtl/*.sv").returncode == 0:
        pass
    result = tool(repo, "draw", "--count", 1, "--seed", 9, "--files", "rtl/*.sv", expect=1)
    assert "only 0 lines are free" in result.stderr
    pairs = [(row.anchor, row.context, row.operator) for row in rows(repo)]
    assert len(pairs) == len(set(pairs))
    source = mutants.Source(repo, "rtl/counter.sv")
    unique = [i for i in source.nonblank
              if sum(line.strip() == source.lines[i].strip() for line in source.lines) == 1]
    assert len(pairs) == sum(len(source.operators(i)) for i in unique)
    assert "assign spare = 1'b0;" not in [row.anchor for row in rows(repo)]


def test_draw_without_check_reuses_the_file_check(repo):
    result = tool(repo, "draw", "--count", 1, "--seed", 1, "--files", "rtl/*.sv", expect=1)
    assert "no --check given" in result.stderr
    draw_counter(repo)
    tool(repo, "draw", "--count", 1, "--seed", 2, "--files", "rtl/*.sv", expect=0)
    assert rows(repo)[1].check == CMP_CHECK


def test_draw_on_constraints_and_flow(repo):
    tool(repo, "draw", "--count", 3, "--seed", 4, "--files", "constraints/*.lpf", "flow/*.sh",
         "--check", CMP_CHECK, expect=0)
    kinds = {mutants.OPERATOR_KIND[row.operator] for row in rows(repo)}
    assert kinds <= {"lpf", "flow"} and kinds


# Relocation

def test_moved_line_is_followed(repo):
    draw_counter(repo, seed=3)
    row = rows(repo)[0]
    path = repo / "rtl" / "counter.sv"
    lines = path.read_text().split("\n")
    old = next(i for i, line in enumerate(lines) if line.strip() == row.anchor)
    lines[1:1] = ["", "// moved down by this header", "", "", ""]
    path.write_text("\n".join(lines))
    result = tool(repo, "locate", row.id, expect=0)
    assert f"rtl/counter.sv:{old + 6} (exact)" in result.stdout


def test_rewritten_line_is_followed_by_context(repo):
    path = repo / "rtl" / "counter.sv"
    table = repo / "tests" / "mutants.tsv"
    write(table, "\n".join(mutants.TABLE_HEADER + ["\t".join(mutants.COLUMNS)]) + "\n")
    source = mutants.Source(repo, "rtl/counter.sv")
    index = next(i for i, line in enumerate(source.lines) if "count == limit" in line)
    fields = ["1", "rtl/counter.sv", source.lines[index].strip(), source.context(index), "eq_ne", "0",
              CMP_CHECK, "listed", ""]
    with table.open("a") as handle:
        handle.write("\t".join(fields) + "\n")

    # Rename the signals on the line, keep its neighbours
    path.write_text(path.read_text().replace("assign wrap = enable && count == limit;",
                                             "assign wrap = run_enable && (count_q == wrap_limit);"))
    result = tool(repo, "locate", "1", expect=0)
    assert f"rtl/counter.sv:{index + 1} (fingerprint) eq_ne" in result.stdout
    assert "count_q == wrap_limit" in result.stdout

    # Plant the fault on the rewritten line
    result = tool(repo, "apply", "1", repo.parent / "planted", expect=0)
    assert "+   assign wrap = run_enable && (count_q != wrap_limit);" in result.stdout


def test_deleted_line_becomes_lost(repo):
    draw_counter(repo, seed=3)
    row = rows(repo)[0]
    path = repo / "rtl" / "counter.sv"
    kept = [line for line in path.read_text().split("\n") if line.strip() != row.anchor]
    path.write_text("\n".join(kept))
    result = tool(repo, "locate", row.id, expect=1)
    assert "lost" in result.stdout
    assert rows(repo)[0].status == "lost" and rows(repo)[0].note
    assert len(rows(repo)) == 1

    # A lost row fails the run
    result = tool(repo, "run", expect=1)
    assert last_line(result) == "0 passed, 1 failed"


def test_deleted_line_among_similar_lines_is_lost(repo, tmp_path):
    text = "\n".join(["always_ff @(posedge clk)", "  if (rst) begin", "    a_valid <= 1'b0;",
                      "    a_ready <= 1'b0;", "    a_last  <= 1'b0;", "  end", "",
                      "always_ff @(posedge clk)", "  if (rst) begin", "    b_valid <= 1'b0;",
                      "    b_ready <= 1'b0;", "  end", ""])
    write(tmp_path / "r.sv", text)
    source = mutants.Source(tmp_path, "r.sv")
    context = source.context(3)
    write(tmp_path / "r.sv", text.replace("    a_ready <= 1'b0;\n", ""))
    with pytest.raises(mutants.Lost, match="deleted"):
        mutants.resolve(mutants.Source(tmp_path, "r.sv"), "a_ready <= 1'b0;", context,
                        "const_plus_one", 0)


def test_deleted_file_marks_the_row(repo):
    draw_counter(repo)
    (repo / "rtl" / "counter.sv").unlink()
    tool(repo, "locate", expect=1)
    assert rows(repo)[0].status == "deleted"


# Planting

def test_apply_copies_the_tree_and_prints_the_change(repo, tmp_path):
    write(repo / "rtl" / "extra.sv", "// Untracked\n")
    draw_counter(repo, seed=2)
    row = rows(repo)[0]
    folder = tmp_path / "copy"
    result = tool(repo, "apply", row.id, folder, expect=0)
    lines = result.stdout.strip().splitlines()
    assert lines[0].startswith("rtl/counter.sv:") and lines[1].startswith("- ") and lines[2].startswith("+ ")
    assert (folder / "rtl" / "extra.sv").exists()
    assert (folder / "flow" / "build.sh").exists()
    assert not (folder / "doc" / "notes.rst").exists()
    original = COUNTER.split("\n")
    planted = (folder / "rtl" / "counter.sv").read_text().split("\n")
    changed = [i for i, (a, b) in enumerate(zip(original, planted)) if a != b]
    assert len(changed) == 1 and len(original) == len(planted)
    tool(repo, "apply", row.id, folder, expect=1)


# Runs

def test_caught_mutants_pass(repo):
    draw_counter(repo, count=3, seed=8)
    path = repo / "tests" / "mutants.tsv"
    path.write_text(path.read_text() + "# rows of the counter\n")
    before = [line.split("\t")[:7] for line in path.read_text().splitlines()]
    result = tool(repo, "run", "--jobs", 2, expect=0)
    assert last_line(result) == "3 passed, 0 failed"
    assert {row.status for row in rows(repo)} == {"caught"}

    # Only status and note change
    after = [line.split("\t")[:7] for line in path.read_text().splitlines()]
    assert after == before


def test_rerun_with_the_same_results_leaves_the_table(repo, tmp_path):
    # The check of the mutant takes 0 s on the first run and 2 s on the second one
    delay = tmp_path / "delay"
    delay.write_text("0")
    draw_counter(repo, count=1, seed=8, check=f"cmp -s rtl/counter.sv tests/golden/counter.sv || "
                                                 f"{{ sleep $(cat {delay}); exit 1; }}")
    path = repo / "tests" / "mutants.tsv"
    tool(repo, "run", expect=0)
    first = path.read_text()
    delay.write_text("2")
    result = tool(repo, "run", expect=0)
    assert "in 2 s" in result.stdout
    assert path.read_text() == first


def test_missed_mutant_fails_the_run(repo):
    draw_counter(repo, count=1, seed=8, check="true")
    result = tool(repo, "run", expect=1)
    assert last_line(result) == "0 passed, 1 failed"
    assert "MISSED" in result.stdout
    assert rows(repo)[0].status == "MISSED"


def test_clean_failure_refuses_to_judge(repo):
    draw_counter(repo, count=1, check="false")
    result = tool(repo, "run", expect=2)
    assert "refusing to judge" in result.stdout
    assert rows(repo)[0].status == "listed"


def test_time_out_is_an_error(repo):
    draw_counter(repo, count=1, check=HANG_CHECK)
    result = tool(repo, "run", "--timeout", 3, expect=1)
    assert rows(repo)[0].status == "error" and "time-out" in rows(repo)[0].note
    assert last_line(result) == "0 passed, 1 failed"


def test_build_marker_marks_unbuildable(repo):
    draw_counter(repo, count=1, seed=1, check=MARKER_CHECK)
    draw_counter(repo, count=1, seed=2, check=CMP_CHECK)
    result = tool(repo, "run", expect=0)
    assert [row.status for row in rows(repo)] == ["unbuildable", "caught"]
    assert last_line(result) == "1 passed, 0 failed"

    # Unbuildable rows stay in the table and leave the run
    result = tool(repo, "run", expect=0)
    assert "row 1 skipped, status unbuildable" in result.stdout


def test_equivalent_counts_neither_way(repo):
    draw_counter(repo, count=2, seed=8, check="true")
    table = mutants.Table(repo / "tests" / "mutants.tsv")
    table.rows[0].set("equivalent", "the changed value is never read")
    table.write()
    result = tool(repo, "run", "--ids", 1, expect=1)
    assert "no row was judged" in result.stdout
    result = tool(repo, "run", expect=1)
    assert last_line(result) == "0 passed, 1 failed"
    assert rows(repo)[0].status == "equivalent"


def test_bad_table_is_refused(repo):
    draw_counter(repo)
    path = repo / "tests" / "mutants.tsv"
    path.write_text(path.read_text() + "7\trtl/counter.sv\tbroken row\n")
    result = tool(repo, "run", expect=1)
    assert "fields, expected 9" in result.stderr
    result = tool(repo, "locate", "99", expect=1)


# Operators

def sites(tmp_path, name, text, operator, line=0):
    path = tmp_path / name
    write(path, text)
    source = mutants.Source(tmp_path, name)
    return [source.apply(edits)[line] for edits in source.faults(operator, line)]


def test_sv_operators(tmp_path):
    assert sites(tmp_path, "a.sv", "q <= a <= b;", "lt_le") == ["q <= a < b;"]
    assert sites(tmp_path, "a.sv", "if (x) q <= d;", "lt_le") == []
    assert sites(tmp_path, "a.sv", "y = m[2 * i +: 4] + c;", "plus_minus") == ["y = m[2 * i +: 4] - c;"]
    assert sites(tmp_path, "a.sv", "y = a & b | &c;", "bit_and_or") == ["y = a | b | &c;", "y = a & b & &c;"]
    assert sites(tmp_path, "a.sv", "y = a && b; // a == b", "logic_and_or") == ["y = a || b; // a == b"]
    assert sites(tmp_path, "a.sv", '$display("a == b");', "eq_ne") == []
    assert sites(tmp_path, "a.sv", "y = 4'hF + 8'd255 + 10;", "const_plus_one") == [
        "y = 4'h0 + 8'd255 + 10;", "y = 4'hF + 8'd0 + 10;", "y = 4'hF + 8'd255 + 11;"]
    assert sites(tmp_path, "a.sv", "logic [7:0] x = 3;", "const_plus_one") == ["logic [7:0] x = 4;"]
    assert sites(tmp_path, "a.sv", "y = 7'(x);", "const_plus_one") == []
    assert sites(tmp_path, "a.sv", "y = !a && ~b;", "drop_not") == ["y = a && ~b;", "y = !a && b;"]
    assert sites(tmp_path, "a.sv", "assign y = s ? a[3:0] : b;", "ternary_swap") == [
        "assign y = s ? b : a[3:0];"]
    assert sites(tmp_path, "a.sv", "if (a == b) begin", "if_invert") == ["if (!(a == b)) begin"]
    assert sites(tmp_path, "a.sv", "/* if (a) */ x = 1;", "if_invert") == []


def test_constraint_operators(tmp_path, monkeypatch):
    monkeypatch.setenv("TRELLIS_DB", str(fake_iodb(tmp_path)))
    assert sites(tmp_path, "b.lpf", BOARD_LPF, "frequency_half", 1) == ['FREQUENCY PORT "clk" 40 MHZ;']
    assert sites(tmp_path, "b.lpf", BOARD_LPF, "lvds_to_lvcmos25", 5) == [
        'IOBUF PORT "lane[0]" IO_TYPE=LVCMOS25;']
    source = mutants.Source(tmp_path, "b.lpf")
    (edits,) = source.faults("locate_move", 4)
    planted = source.apply(edits)
    assert planted[4] == 'LOCATE COMP "lane[0]" SITE "A2";'
    assert planted[6] == 'LOCATE COMP "lane[1]" SITE "A1";'
    assert source.faults("locate_move", 8) == []

    # Without the device database the site banks are unknown
    monkeypatch.setenv("TRELLIS_DB", str(tmp_path / "missing"))
    with pytest.raises(mutants.ToolError):
        mutants.Source(tmp_path, "b.lpf").faults("locate_move", 4)


def test_flow_operators(tmp_path):
    assert sites(tmp_path, "f.sh", BUILD_SH, "drop_option", 3) == [
        "nextpnr-ecp5 --seed 3 --speed 8 \\",
        "nextpnr-ecp5 --85k --speed 8 \\",
        "nextpnr-ecp5 --85k --seed 3 \\"]
    assert sites(tmp_path, "f.sh", BUILD_SH, "option_value", 3) == [
        "nextpnr-ecp5 --85k --seed 4 --speed 8 \\",
        "nextpnr-ecp5 --85k --seed 3 --speed 9 \\"]
    assert sites(tmp_path, "f.sh", BUILD_SH, "drop_option", 4) == [
        "  --pack-only", "  --lpf constraints/board.lpf"]
    assert sites(tmp_path, "f.sh", BUILD_SH, "drop_option", 2) == []
    assert sites(tmp_path, "f.sh", 'if [ -f x ]; then echo -n y; fi', "drop_option") == []
    assert sites(tmp_path, "Makefile", "\tyosys -q -p 'synth_ecp5 -top t' # -x\n", "drop_option") == [
        "\tyosys -p 'synth_ecp5 -top t' # -x", "\tyosys -q # -x"]


CHECKER_PY = '''\
"""Small checker"""

LIMIT = 0x0F


def check(found, expected, strict=False):
    # found == expected
    if found != expected and not strict:
        return "mismatch: a < b"
    return len(found) >= LIMIT or found is not None and 2.5 < 3
'''


def test_python_operators(tmp_path):
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_const_plus_one", 2) == ["LIMIT = 0x10"]
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_eq_ne", 6) == []
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_eq_ne", 7) == [
        "    if found == expected and not strict:"]
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_and_or", 7) == ["    if found != expected or not strict:"]
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_drop_not", 7) == ["    if found != expected and strict:"]
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_lt_le", 8) == []
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_gt_ge", 9) == [
        "    return len(found) > LIMIT or found is not None and 2.5 < 3"]
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_lt_le", 9) == [
        "    return len(found) >= LIMIT or found is not None and 2.5 <= 3"]
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_drop_not", 9) == [
        "    return len(found) >= LIMIT or found is None and 2.5 < 3"]
    assert sites(tmp_path, "c.py", CHECKER_PY, "py_const_plus_one", 9) == [
        "    return len(found) >= LIMIT or found is not None and 3.5 < 3",
        "    return len(found) >= LIMIT or found is not None and 2.5 < 4"]
    assert sites(tmp_path, "c.py", "x = a not in b\n", "py_drop_not") == ["x = a in b"]
    assert sites(tmp_path, "c.py", '"""a == b\nand c < d"""\n', "py_eq_ne") == []
    assert sites(tmp_path, "c.py", 'print(f"{a == b}")\n', "py_eq_ne") == []

    # Text that Python cannot tokenize is refused
    write(tmp_path / "d.py", 'x = (1,\n')
    with pytest.raises(mutants.ToolError, match="does not tokenize"):
        mutants.Source(tmp_path, "d.py")


def test_draw_on_python(repo):
    write(repo / "scripts" / "checker.py", CHECKER_PY)
    tool(repo, "draw", "--count", 2, "--seed", 6, "--files", "scripts/*.py", "--check", CMP_CHECK, expect=0)
    assert {mutants.OPERATOR_KIND[row.operator] for row in rows(repo)} == {"py"}


def test_verilator_build_error_of_a_unit_bench():
    bench = mutants.markers_for("bash tb/unit/host/run.sh")
    build_error = "run.sh: building\n%Error: rtl/host/mac_rx.sv:12:5: syntax error\n%Error: Exiting due to 1 error(s)\n"
    run_error = "%Error: tb_host_link.sv:400: Assertion failed in TOP.tb_host_link\n0 passed, 1 failed\n"
    assert any(marker.search(build_error) for marker in bench)
    assert not any(marker.search(run_error) for marker in bench)
    assert not any(marker.search(build_error) for marker in mutants.markers_for("python3 -m pytest tests"))
