Floorplan
=========

The board is placed in two parts. The shell (the four board receivers and
calibration units, the packet builder and output lanes, the timebases, the
host link, the spy path and the supervisor) is placed once and kept at the
same sites in both variants. The core (window builders, strip array,
splitters, extractor and record queue) is placed anew for each variant around
it. Every unit is kept to a rectangular region of the die, chosen by its pins,
its edge clocks and the units it talks to.

The device grid of the LFE5U-85F is 127 by 96 tiles. Logic sits in X 2 to
124 and Y 2 to 93, with Y 0 at the top edge, and the block RAM rows are at
Y 22, 46, 70 and 82. The LVDS banks are on the left (banks 6 and 7) and right
(banks 2 and 3), the RGMII and SDRAM banks at the top (banks 0 and 1).

Regions
-------

The regions are listed in ``constraints/regions.txt``. A cell takes the first
region whose prefix starts its instance path. The path of a LUT is the name that
synthesis gives it after one of its nets, so a LUT between two units can take
the other unit's name and region (README, known issues). Only logic, flip-flops,
LUT RAM and block RAM are constrained, and I/O and clock cells stay at their sites.
Regions may overlap, so the core region can use what the side regions leave
free.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Tiles (X, Y)
     - Units
     - Reason
   * - board1
     - 2-35, 2-46
     - receiver, calibration and register address copy of board 1
     - beside bank 7, whose edge clock and IDDRX2F capture the board's lanes
   * - board0
     - 2-35, 47-93
     - board 0
     - beside bank 6
   * - board2
     - 87-124, 2-46
     - board 2
     - beside bank 2
   * - board3
     - 87-124, 47-93
     - board 3
     - beside bank 3
   * - output
     - 66-124, 52-93
     - packet builder, output timebase, output resets and their top-level glue
     - next to the output pins of bank 3, and the timebase with the packet builder, which takes its
       count in the same cycle
   * - lanes
     - 108-124, 50-93
     - output gearing (clk_gear, 240 MHz)
     - beside the output pins (X 126, Y 56 to 92), so the ODDRX1F inputs are short
   * - centre
     - 54-70, 40-55
     - core timebase, its next-value logic and the core reset synchronizers
     - in the middle, so the crossing count and the resets reach all four window builders and
       calibration units in one clk_core cycle
   * - host
     - 36-76, 2-23
     - host link, board control, supervisor, Ethernet reset
     - beside the RGMII pins of bank 0 (X 9 to 65)
   * - spy
     - 70-112, 2-23
     - spy capture, its reset and the SDRAM command outputs
     - beside the SDRAM pins of bank 1 (X 78 to 105)
   * - builder0 to builder3
     - 17 columns beside each board region
     - window builder of that board
     - next to the calibration unit that feeds it
   * - back_a, back_b
     - 36-92, 30-93 (A), 36-100, 50-93 (B)
     - extractor, six splitters, the array's shared logic
     - one block between the strips and the record queue
   * - queue_a, queue_b
     - 76-102, 62-93
     - record queue
     - beside the packet builder's port
   * - core
     - 2-124, 2-93
     - the rest of the core
     - wherever the locked shell leaves room

Each board region is sized by its block RAMs rather than its logic. A board
needs 23 block RAMs, all in its calibration unit, and a region of 34 to 38
columns by half the height holds 30 to 32. The logic fills less than half of
it, and the core region overlaps it. The core region once covered only the
middle band (X 24 to 100). Locked to the release map, variant A then stalled
in the static placer on three of four seeds, because the slices that hold
shell cells are closed to the core, so the core may now use the whole width.

Core regions
------------

Regions of one variant alone follow a ``variant A`` or ``variant B`` line of the table, up to
``variant all``, and ``scripts/regions.py`` reads them when the flow names the variant. A prefix may
carry one index range, such as ``g_strip[0:31].``, which stands for one prefix an index. Both variants
keep their back end in regions of its own: the extractor, the six splitters and the array's shared logic
in one block in the middle of the core (``back_a``, ``back_b``), and the record queue beside the packet
builder's port, which lies at X 96 to 116 and Y 80 to 93 (``queue_a``, ``queue_b``). The strip groups
keep the whole core region.

Every edge of a core region beyond which a cell could lie keeps a free bel of each of the region's cell
types within one tile. nextpnr's annealer moves a cell that lies outside its region by clamping its
position to the box of the region's bels and drawing bels from the tiles around that point until it finds
one of the cell's type in the region, one tile each way at the end of the anneal, with no limit on the
draws. The static placer's legaliser leaves 50 to 90 cells a run just outside their regions, and next to
an edge point whose neighbouring slices all hold shell cells the draw never ends. With the strip and core
regions starting at Y 8 and the record queue reaching X 124, the release map left 22 such points on the
top edge of the strip and core regions and ten on the queue's edge at Y 60, and four of eight variant A
runs of 85c2bf3 and 4a7f263 stalled in the annealer (``runs/release/locked_4a7f263.md``). The strip and
core regions therefore span the whole logic height, Y 2 to 93, so that none of their edges has a cell
beyond it, and the record queue stops at X 102, west of the dense shell slices beside the output pins.
``scripts/regions.py`` lists the points left before each placement: six on the east edge of builder1,
whose line is part of the release map's region set and stays as it is.

Regions for the strip groups themselves were tried and dropped
(``runs/release/floorplan_trials_d5a1161.md``). The static placer applies regions only when it legalises,
by a random search around a position that it chose without them, and it did not finish within the flow's
time limit of 75 minutes on any confined set. HeAP keeps cells in their regions, but at the fill of the
die its legaliser did not finish either on groups of one quarter of the array or smaller, and on the
loose bands that it did place, each strip cell of variant B spread over the band's height.

A copy of the bins bus for each group of strips, loaded from the values that each builder's bus registers
load, was tried in 4a7f263 and removed again in 5cbca8f. It was meant to stop one register per bus bit from
pulling 32 strips, or in variant B both ends of 32 strips from builders 46 rows apart, towards its builder.
On the locked runs every finished seed was slower (variant B 61.9 to 63.8 MHz against 62.5 to 78.4 MHz) and
the median variant B strip cell spread over 1,366 to 1,762 tiles against 1,150 to 1,250, so the bus was not
what spread the cells (``runs/release/locked_4a7f263.md``).

Die budget
~~~~~~~~~~

``scripts/die_budget.py`` counts the sites of each unit from a packed or routed netlist: its LUT and carry
halves and two sites for every LUT RAM write port, against the 83,640 LUT sites of the die. A slice that
holds a shell cell takes no core cell, so the shell's 26,891 sites close 31,678, and the core and the
window builders have 51,962 free sites. For a region table the script also gives the balanced fill, the
lowest fill to which every tile can be held with each region's cells inside its rectangle, which cannot
be lower than the die's own.

.. list-table:: Die budget of the S = 3 core, packed netlist of d5a1161 (before the smaller splitter of
   1ef2b78)
   :header-rows: 1

   * - Unit
     - Variant A sites
     - Variant B sites
   * - shell (locked)
     - 26,891
     - 26,891
   * - strip array and its group logic
     - 26,937
     - 27,038
   * - array logic shared by the groups
     - 1,356
     - 971
   * - extractor
     - 1,031
     - 937
   * - six splitters
     - 8,583
     - 4,115
   * - record queue
     - 3,456
     - 3,457
   * - four window builders
     - 6,140
     - 6,150
   * - rest of the core
     - 448
     - 404
   * - all, of 83,640
     - 74,842 (89.5 %)
     - 69,963 (83.6 %)
   * - core and builders, of the 51,962 free sites
     - 47,951 (92.3 %)
     - 43,072 (82.9 %)

The smaller splitter of 1ef2b78 takes about 1,430 sites less in variant A.

Utilization
-----------

The tables are written by ``scripts/region_report.py`` from seed 1 of each
variant on the release map, with the S = 3 core of 5572840 and the regions of 8c0eec8, and list, for each region, the cells
placed in it against the
sites that it offers. A cell of a region that the static placer left outside
its rectangle is counted in the last column. Most sit one or two tiles
over the edge, in a slice shared with a cell of the neighbouring region, and
``scripts/regions.py`` lists them after every run without failing it.

.. include:: floorplan_regions.rst

Against the S = 2 core of release 1.0 (990fd2f), the core region of variant A
holds 43,805 LUT and carry halves instead of 32,023 and variant B 39,680
instead of 28,918 (39,672 and 35,180 with the S = 3 core of 0eda2fe, before
the held bin choice of the third timing attempt). At 85c2bf3, without the held choice and with the smaller
splitter, the core and the builders take 46,341 sites in variant A and 42,227 in variant B
(``scripts/die_budget.py`` on seed 1), against 51,056 and 46,556 at 5a0e07f. These S = 3 runs miss
clk_core (``runs/release/locked_85c2bf3.md``, ``runs/release/locked_5a0e07f.md``), and so do those of
4a7f263, 8c0eec8, c105a1d and 5572840 (``runs/release/locked_4a7f263.md``, ``runs/release/locked_8c0eec8.md``,
``runs/release/locked_c105a1d.md``, ``runs/release/locked_5572840.md``). 8c0eec8 has the RTL of 85c2bf3 and the same die budget; the bus copies
of 4a7f263 added 256 LUT4 and 1,000 flip-flops in variant A (50,547 LUT4, 34,768 flip-flops). The owed-marker
counts and the overwrite count of c105a1d bring variant A to 50,683 LUT4 and 33,896 flip-flops, and the die
budget to 74,004 sites in variant A and 69,804 in variant B. With two-bit counts and a fixed window, 5572840
takes 50,361 LUT4 and 33,812 flip-flops in variant A, and 73,362 sites in variant A and 69,183 in variant B.

.. figure:: ../runs/release/placement_a_seed1_locked_5572840.png

   Variant A, seed 1, S = 3, the core of 5572840 on the regions of 8c0eec8

.. figure:: ../runs/release/placement_b_seed3_locked_5572840.png

   Variant B, seed 3, its fastest run, S = 3, the core of 5572840 on the regions of 8c0eec8

.. figure:: ../runs/release/placement_a_seed1_locked_c105a1d.png

   Variant A, seed 1, S = 3, the core of c105a1d on the regions of 8c0eec8

.. figure:: ../runs/release/placement_b_seed4_locked_c105a1d.png

   Variant B, seed 4, the seed that meets clk_core, S = 3, the core of c105a1d on the regions of 8c0eec8

.. figure:: ../runs/release/placement_a_seed1_locked_8c0eec8.png

   Variant A, seed 1, S = 3, strip and core regions over the whole height, queue at X 76 to 102 (8c0eec8)

.. figure:: ../runs/release/placement_b_seed1_locked_8c0eec8.png

   Variant B, seed 1, S = 3, strip and core regions over the whole height, queue at X 76 to 102 (8c0eec8)

.. figure:: ../runs/release/placement_a_seed1_locked_85c2bf3.png

   Variant A, seed 1, S = 3, back end and queue in their regions (85c2bf3)

.. figure:: ../runs/release/placement_b_seed1_locked_85c2bf3.png

   Variant B, seed 1, S = 3, back end and queue in their regions (85c2bf3)

.. figure:: ../runs/release/placement_a_seed1_locked_5a0e07f.png

   Variant A, seed 1, S = 3, locked to the release map (5a0e07f)

.. figure:: ../runs/release/placement_b_seed1_locked_5a0e07f.png

   Variant B, seed 1, S = 3, locked to the release map (5a0e07f)

.. figure:: ../runs/release/placement_a_seed1_locked_0eda2fe.png

   Variant A, seed 1, S = 3, locked to the release map (0eda2fe)

.. figure:: ../runs/release/placement_b_seed1_locked_0eda2fe.png

   Variant B, seed 1, S = 3, locked to the release map (0eda2fe)

.. figure:: ../runs/release/placement_a_seed1_locked_990fd2f.png

   Variant A, seed 1, S = 2, locked to the release map (990fd2f)

.. figure:: ../runs/release/placement_b_seed1_locked_990fd2f.png

   Variant B, seed 1, S = 2, locked to the release map (990fd2f)

The shell
---------

The shell is synthesized once with the core as a black box, so its netlist
does not depend on the variant (``flow/synth_shell.sh``). Each core is
synthesized alone and joined to the shell by ``flow/combine.sh``, which keeps
the names of the shell cells. The shell map ``constraints/shell_map.json``
holds the SHA-256 of the shell netlist and the BEL of every shell cell and the
site of every pin. It is the only placement that the repository holds.

.. list-table:: Shell map flow
   :header-rows: 1

   * - Step
     - Command
     - What it does
   * - Make
     - ``make shell-place``
     - Places and routes variant A, whose core fills the most, in its regions without a map, then writes
       the map from the routed result with ``scripts/shell_map.py``.
   * - Lock
     - ``flow/preplace.py`` (nextpnr ``--pre-place``)
     - Refuses a shell netlist whose digest differs from the map, binds every shell cell to its BEL with
       locked strength, moves shell flip-flops that used the slice bypass input back to it, locks a core
       cell that shares a DI connection with a shell cell beside it, and constrains every other cell to
       its region.
   * - Restore
     - ``flow/restore_shell.py`` (nextpnr ``--pre-route``)
     - Puts back any shell cell that the placer carried away, and stops the run on a cell left unbound.
   * - Check
     - ``scripts/check_shell.py``
     - After routing, compares the digest, every shell cell and every pin with the map, and fails on any
       difference.

The shell's routing is redone in every run, so a core change can move shell
nets but never shell cells. A run in which the check passes therefore has the
shell timing of the map up to routing, which the routed timing report covers.

A cell that is not in any region (the register read multiplexer of the host
bus, for example) is placed freely. Such a cell can land far from its
neighbours, as ``out_resync`` did before it was given the output region, so a
new top-level cell on a timed path needs a prefix in the table.

Changing the shell
~~~~~~~~~~~~~~~~~~

Any change to a shell source file changes the shell netlist and its digest,
and every locked run refuses the old map. A shell change therefore costs a
new shell synthesis, a new ``make shell-place`` and new locked runs of both
variants on four seeds, and the map of the release is replaced. The later
core of clusters spanning three crossings is built around the release map, so
it must fit in what the shell leaves free and must change no shell file.
