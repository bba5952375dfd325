Planted faults
==============

CI shows that the checks of the design can fail. It plants one known fault at
a time in a copy of the repository, runs the check that should see it and
expects that check to fail. The faults are listed in ``tests/mutants.tsv``,
one row each, and ``scripts/mutants.py`` draws the rows, finds their lines
again after the sources change, plants them and runs the checks. The script
uses the Python standard library only. It reads whatever RTL, constraints,
flow files and Python check scripts exist, so rows can be drawn on a unit as
soon as its testbench is in place, and on a check of the flow as soon as its
tests are.

The table is committed before any run. A row is never deleted, and a later
draw only appends rows. The script rewrites only the status and note columns
of existing rows.

Running
-------

You run every live row from the top of the repository with::

    python3 scripts/mutants.py run --jobs 4

and a few rows, or a longer time limit, with::

    python3 scripts/mutants.py run --ids 3 7 --timeout 1800

Before any fault is planted, each distinct check command of the selected rows
is run once on an unchanged copy of the tree. If one of them fails or runs out
of time, the script refuses to judge and exits with status 2, because a fault
cannot be said to be caught by a check that already fails.

Each row is then planted in a fresh copy in ``build/mutants/<id>/`` and its
check runs there with that folder as the working directory. The output of the
check goes to ``build/mutants/<id>.log``, whose first lines show the planted
change. The script prints one line when a check starts and one when it ends,
and the last line of its output is ``N passed, N failed``, where passed counts
the caught rows. It exits with 0 only if every selected row is caught or out
of the run, and at least one row was caught.

A copy holds the files that ``git ls-files`` lists and the untracked,
not ignored files under ``rtl/``, ``tb/``, ``sim/``, ``tests/``, ``model/``,
``flow/``, ``scripts/`` and ``constraints/``, and a ``Makefile`` at the top.
The copy is not a git repository, and git inside it will not find the
enclosing one.

To look at one fault by hand, you plant it in an empty folder::

    python3 scripts/mutants.py apply 7 /tmp/mutant7

which prints the file, the line number and the line before and after the
change. To see where every row lands in the current tree, you run
``python3 scripts/mutants.py locate``, or name the rows after it.

The script looks for the repository from the working folder with git. The
options ``--root`` and ``--table``, given before the command, point it at
another tree or table.

Drawing rows
------------

Rows are drawn with::

    python3 scripts/mutants.py draw --count 3 --seed 20 \
        --files 'rtl/cal/*.sv' --check 'make sim-unit-cal'
    python3 scripts/mutants.py draw --count 1 --seed 21 \
        --files constraints/rpc_link.lpf --check 'python3 scripts/check_pinout.py'

The globs are taken relative to the top of the repository and ``**`` matches
any depth. The script lists every non-blank line of those files on which at
least one operator applies, leaving out each line and operator that an
existing row already holds. A line whose text appears more than once in its
file is not drawn either, because if one copy were deleted later, the row would
pass to the other. It then draws the lines with Python's ``random.Random`` seeded
by ``--seed``, and for each line draws one of its operators and one of the
places in the line where that operator applies. The same tree, table and
arguments always give the same rows. If fewer lines are free than
``--count`` asks for, nothing is written.

Without ``--check``, a row takes the check of the last row drawn on the same
file, and the draw fails when there is none. The requirement that at least one
planted fault sits in constraints or flow settings is met by a draw over the
LPF and the flow scripts, as in the second example.

Operators
---------

The operator list is fixed, and the kind of a file, taken from its name,
decides which operators apply to it. Comments, strings, attributes and
preprocessor lines of the RTL are never changed, and neither is a comment or a
string of an LPF, a flow script or a Python script.

.. table:: SystemVerilog operators

   ==================  ======================================================================
   Operator            Change
   ==================  ======================================================================
   ``eq_ne``           ``==`` becomes ``!=`` and ``!=`` becomes ``==``
   ``lt_le``           ``<`` becomes ``<=`` and a comparison ``<=`` becomes ``<``
   ``gt_ge``           ``>`` becomes ``>=`` and ``>=`` becomes ``>``
   ``bit_and_or``      binary ``&`` becomes ``|`` and binary ``|`` becomes ``&``
   ``logic_and_or``    ``&&`` becomes ``||`` and ``||`` becomes ``&&``
   ``plus_minus``      binary ``+`` becomes ``-``
   ``const_plus_one``  a decimal or based literal grows by one (``8'hFF`` wraps to ``8'h00``)
   ``drop_not``        a ``~`` or ``!`` is removed
   ``ternary_swap``    the two branches of ``c ? a : b`` change places
   ``if_invert``       ``if (c)`` becomes ``if (!(c))``
   ==================  ======================================================================

A ``<=`` is taken as a comparison only inside brackets or after another
operator of the same statement on its line, so nonblocking assignments are
never changed. Reduction operators, ``+:``, ``++`` and ``+=`` are left alone.
``const_plus_one`` skips the dimensions of a declaration, cast widths and
delays, because those only resize a signal or move a simulation event. A
ternary is swapped only when both branches lie on one line, and a moved branch
that holds a ternary of its own is put in parentheses.

.. table:: Constraint operators (``.lpf``)

   ====================  ====================================================================
   Operator              Change
   ====================  ====================================================================
   ``frequency_half``    the value of a ``FREQUENCY`` line is halved (240 MHZ becomes 120 MHZ)
   ``lvds_to_lvcmos25``  ``IO_TYPE=LVDS`` becomes ``IO_TYPE=LVCMOS25``
   ``locate_move``       a ``LOCATE`` takes the site of the next ``LOCATE`` in the same bank
   ====================  ====================================================================

For ``locate_move``, the other port is given the site that was freed, so the
two ports trade pins and no site is constrained twice. A double constraint
would be rejected by any placer and would tell nothing about the checks. The
banks of the sites are read from the Trellis ``iodb.json`` of the LFE5U-85F
in CABGA554, found through ``TRELLIS_DB`` or the installed Trellis share. The
script stops with an error when the database is missing.

.. table:: Flow operators (``flow/*.sh``, ``Makefile``, ``*.mk``, ``*.tcl``, ``*.ys``)

   ================  ======================================================================
   Operator          Change
   ================  ======================================================================
   ``drop_option``   one option is removed from a command line, with its value
   ``option_value``  the numeric value of an option grows by one (``--seed 3`` becomes 4)
   ================  ======================================================================

An option is a word that begins with ``-`` and a letter, or ``--``, outside
quotes. It takes the next word as its value unless that word is an option, a
redirection or a line continuation, or the option is one of the flags listed in
``FLAG_OPTIONS`` in the script (``--pack-only``, ``-nowidelut``, ``mkdir -p``
and the like). When a new tool with flags enters the flow, you add its flags
there. Options of ``set``, ``echo``, ``test`` and ``[ ]`` and the other shell
built-ins are never dropped. The lines of a script passed in quotes to yosys
are read as commands of their own, so ``synth_ecp5 -nowidelut`` can be drawn.

.. table:: Python operators (``*.py``)

   =====================  ===============================================================
   Operator               Change
   =====================  ===============================================================
   ``py_eq_ne``           ``==`` becomes ``!=`` and ``!=`` becomes ``==``
   ``py_lt_le``           ``<`` becomes ``<=`` and ``<=`` becomes ``<``
   ``py_gt_ge``           ``>`` becomes ``>=`` and ``>=`` becomes ``>``
   ``py_and_or``          ``and`` becomes ``or`` and ``or`` becomes ``and``
   ``py_drop_not``        a ``not`` is removed (``is not`` becomes ``is``, ``not in`` becomes ``in``)
   ``py_const_plus_one``  an integer or float literal grows by one (``0x0F`` becomes ``0x10``)
   =====================  ===============================================================

The Python operators let a row plant its fault in a check of the flow, such as
the global-clock or shell-lock check, and name the pytest file of that check
as its check. They work on the tokens of Python's own ``tokenize`` module, so
docstrings, strings and comments are never changed, and a file that does not
tokenize stops the draw with an error. Shifts, ``<<=`` and the like are
separate tokens and are left alone, and so are imaginary literals. A literal
keeps its base and the case of its hexadecimal digits. The operators keep a
script valid Python. Every site in the 50 Python files of 243d998 was planted
in turn, and all 7,136 mutants compiled. A pytest check has no build error
marker, so a check that fails on a mutant script counts as a catch.

Note that the tokens depend on the Python version. Up to Python 3.11 an
f-string is a single string token, and the expressions in its braces are left
alone. From Python 3.12 on they are tokens of their own, so a draw over a
Python file that holds f-strings can give other rows there. The Python rows of
the table were drawn with Python 3.11, the version on the build machine, and
you draw further ones with the same version.

How a row follows its line
--------------------------

A row stores the stripped text of its line as the anchor, and a fingerprint
of the two non-blank lines before it and the two after it. The fingerprint is
four hashes of four hexadecimal digits, one per neighbour, with the
whitespace of each line collapsed. Every command finds the row's line in the
current tree again in three steps.

1. If exactly one line of the file carries the anchor text and the operator
   still applies there at the row's occurrence, that line is taken. A line
   that was only moved is found this way.
2. If the anchor's neighbours now follow each other directly (both nearest
   neighbours and one outer one), the line was deleted and the row is lost,
   unless step 3 finds a line that still has all four neighbours in place.
3. Otherwise each line on which the operator applies is scored. The score is
   the text similarity to the anchor (``difflib`` ratio, 0 to 1) plus 0.3
   for each neighbour hash that matches in place. A line is taken if it
   scores at least 1.5 and leads the next best by at least 0.1, so it needs
   at least two neighbours in place. Lines with a similarity under 0.3 are
   not scored, and neither is a line whose own hash is one of the anchor's
   neighbours. A renamed or rewritten line whose surroundings stay is found
   this way.

The fault then follows its line, so the same operator is applied at the same
occurrence on the line as it now reads. A line that was both moved and
rewritten is not found, and neither is one whose operator no longer has that
occurrence, or a renamed line whose neighbours were renamed with it.

These rules were tried once on copies of six RTL files (the calibration unit,
lane receiver, packet builder, clock supervisor, board receiver and host
shell), with 40 rows drawn per file. When each drawn line was deleted in turn,
every row came out ``lost``. After six signals per file were renamed throughout and three lines
inserted at the top, 238 of the 240 rows were followed to the right line and
two were lost, because their neighbours had been renamed too. None was
placed on a wrong line.

Statuses
--------

.. table:: Row statuses

   ===============  =========  ==============================================================
   Status           Set by     Meaning
   ===============  =========  ==============================================================
   ``listed``       draw       drawn and not yet run
   ``caught``       run        the check failed on the mutant
   ``MISSED``       run        the check passed on the mutant, so the run fails
   ``error``        run        the check ran out of time, or the harness could not plant or run it
   ``unbuildable``  run        the check failed and its output shows the build error marker
   ``lost``         locate     the line cannot be found again, so the run fails
   ``deleted``      locate     the file is gone
   ``equivalent``   hand       the fault cannot change behaviour, with the reason in the note
   ===============  =========  ==============================================================

A run selects the rows that are ``listed``, ``caught``, ``MISSED``, ``error``
or ``lost``, and ``--ids`` narrows that to the named rows. Rows that are
``equivalent``, ``unbuildable`` or ``deleted`` are out of the run and count
neither way, even when they are named. An
error is never a catch, and a time-out counts as an error even when a hang
would show the fault, so a testbench needs a watchdog of its own.

A ``lost`` row keeps failing the run until its line is found again. If its
logic was really deleted, you set its status to ``deleted`` and say in the
note where the logic went, and then draw another row. When you show that a
fault is equivalent, you set the status to ``equivalent`` and write the
argument in the note. The row stays in the table, and you draw another row to
keep the number of planted faults.

Build error marker
------------------

A failing check counts as a catch, including a mutant that does not compile,
unless the check's output contains the build error marker of that check. The
row is then marked ``unbuildable`` and leaves the run. The markers are set in
``BUILD_MARKERS`` in the script and matched line by line.

.. table:: Build error markers

   ==============================  ===============================================
   Check command contains          Output line that marks a build error
   ==============================  ===============================================
   ``tb/top/run.sh``               ``build: <simulator> variant <v> failed``
   ``tb/unit/<unit>/run.sh``       ``FAIL <name>: Verilator build failed`` (or Icarus)
   ``flow/synth.sh``               a line starting with ``ERROR:`` (yosys)
   any check                       a line starting with ``mutant build error``
   ==============================  ===============================================

A check that is not listed can print the last marker when its build fails.

Table columns
-------------

``tests/mutants.tsv`` is tab-separated with one header line, and lines
starting with ``#`` are comments. Tabs, line breaks and backslashes inside a
field are written as ``\t``, ``\n`` and ``\\``. A line that cannot be read
stops every command with an error.

.. table:: Columns of ``tests/mutants.tsv``

   ==============  ===========================================================================
   Column          Contents
   ==============  ===========================================================================
   ``id``          row number, one more than the largest in the table
   ``file``        path from the top of the repository
   ``anchor``      stripped text of the line when it was drawn
   ``context``     fingerprint of the neighbours, ``before2.before1/after1.after2``
   ``operator``    operator name from the lists above
   ``occurrence``  which place on the line the operator changes, counted from 0
   ``check``       shell command that must fail on the mutant, run from the top of the copy
   ``status``      one of the statuses above
   ``note``        last result of the row (line, exit status, time) or the reason for a status
   ==============  ===========================================================================

Rows of the table
-----------------

Each row names the cheapest existing check that should see its fault, which
is a unit testbench where one holds the unit, a top-level case through
``tb/top/run.sh`` where none does, and the pytest file of a Python check.

.. table:: Planted faults

   ===  ===============================  ========================================================  ====================================================
   Row  File                             Planted change                                            Check
   ===  ===============================  ========================================================  ====================================================
   1    ``rtl/cal/cal_unit.sv``          table write enable, ``||`` becomes ``&&``                 ``bash tb/unit/cal/run.sh``
   2    ``rtl/cal/cal_hist.sv``          histogram increment of 2 instead of 1                     ``bash tb/unit/cal/run.sh``
   3    ``rtl/core/strip_cell.sv``       pairing of the two strip ends, ``&&`` becomes ``||``      ``bash tb/unit/core/run.sh``
   4    ``rtl/core/window_builder.sv``   top bit of a stored slot cleared                          ``bash tb/unit/core/run.sh``
   5    ``rtl/rx/lane_rx.sv``            comma counter counts down                                 ``bash tb/unit/rx/run.sh verilator``
   6    ``constraints/rpc_link.lpf``     ``fe_clk_p[2]`` trades pins with its bank neighbour       ``python3 scripts/check_pinout.py``
   7    ``rtl/core/splitter.sv``         look-ahead loop runs one step past ``C``                  ``bash tb/unit/core/run.sh``
   8    ``rtl/host/sdram_ctrl.sv``       read valid pipeline 4 bits shorter                        ``bash tb/unit/spy/run.sh``
   9    ``rtl/top/clock_supervisor.sv``  crossing clock present after 1025 cycles, not 1024        ``bash tb/unit/supervisor/run.sh``
   10   ``scripts/check_globals.py``     edge clocks of the log keyed by bank, not net             ``python3 -m pytest -q tests/test_check_globals.py``
   11   ``rtl/host/host_registers.sv``   PHY_RESET counts down almost every cycle, not every 1024  ``bash tb/unit/host/run.sh``
   12   ``rtl/core/record_queue.sv``     default of S 4, not 3                                     ``bash tb/unit/core/run.sh``
   13   ``rtl/core/record_queue.sv``     first kept record taken after a kept one, not a late one  ``bash tb/unit/core/run.sh``
   14   ``rtl/core/extractor.sv``        expiring plane one slot younger                           ``bash tb/unit/core/run.sh``
   15   ``rtl/core/splitter.sv``         no set for the whole cluster, only its parts              ``bash tb/unit/core/run.sh``
   16   ``rtl/core/strip_bins.sv``       bin check message values swapped, row deleted             ``bash tb/unit/core/run.sh``
   17   ``rtl/core/record_queue.sv``     an empty slot of a splitter fits at offset 0              ``bash tb/unit/core/run.sh``
   18   ``rtl/core/record_queue.sv``     merged fits start with offset 0 set                       ``bash tb/unit/core/run.sh``
   ===  ===============================  ========================================================  ====================================================

Rows 4 and 12 are equivalent, and their notes give the reason. Row 16 was equivalent too and is deleted,
because the held bin choice whose check message it changed was removed again to win back area. Rows 12 to 15
were drawn over the record queue, the extractor and the splitter of the S = 3
core with seeds 31 to 33, and a run of them on dfa5d6c caught rows 13 to 15
with the core unit bench, each in about 140 s. Rows 16 to 18 were drawn with
seed 16 over the strip bins and the record queue as changed by the third timing
attempt, and a run of them on the working tree of 2cbc9b6 caught rows 17 and 18
with the core unit bench in about 220 s each. Rows 8 to 11 were drawn
with seeds 30 to 33. Rows 8 to 10 were each drawn over their own file, and row
11 over the ten host link files that ``tb/unit/host/run.sh`` compiles, which
leave out the spy path. Row 8 comes from ``plus_minus``, which unlike
``const_plus_one`` also applies inside the dimensions of a declaration, and it
turns ``READ_LATENCY+2`` into ``READ_LATENCY-2``. A run of rows 8 to 11 on the
working tree of 419f6e3 caught row 8 with 7 failed checks of the spy capture
bench and row 11 with 4 failed PHY_RESET checks of the host link bench.

Rows 9 and 10 were missed by their first checks. Row 9 makes the supervisor
wait one clk_sdram cycle longer before it takes the crossing clock as present
again, so ``led[1]`` and STATUS[1] rise 10 ns later. No top-level case counts
those cycles, and on the working tree of 243d998 ``clock_steps_a`` and every
other top-level case passed on the mutant (the 34 of the CI set and the 20 of
the release set). The row now runs the testbench of the supervisor alone,
``tb/unit/supervisor/run.sh``, which checks the clk_sdram edge of every rise
and fall of ``bx_present`` and ``led[1]`` against the presence table of
:doc:`clocks_resets` (Loss of the crossing clock). On the mutant every rise
comes one edge late, and 26 of the 51 checks fail.

Row 10 files each edge clock of the nextpnr log under its bank number instead
of its net name. The exit status stays the same, but the report shows such a
clock under its bank number, or as dedicated routing when a routed netlist is
given. ``tests/cases/globals/edge_clock.log`` promotes the edge clock of board
0 to bank 6 ECLK0, and two tests of ``tests/test_check_globals.py`` look for
the report line that names that net, once from the log alone and once with a
routed netlist. Both fail on the mutant.

A run of rows 9 and 10 on the working tree of e271557 caught both, row 9 with
its check failing after 6 s and row 10 after 1 s.

Testing the script
------------------

``tests/test_mutants.py`` builds a small git repository in a temporary folder
and runs the script on it. It covers drawing with the same seed twice,
drawing until no line is free, a moved, a rewritten and a deleted line, a
deleted file, caught, missed, time-out and unbuildable mutants, a clean tree
that fails its check, equivalent rows, a broken table and the sites of each
operator. You run it with ``python3 -m pytest tests/test_mutants.py``.
