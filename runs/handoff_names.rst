Hand-off names self-tests
=========================

The tall derivative's hand-off set names the block ``trieste_mps_tall`` and
prefixes the GDS's own cells with it, and the wide sets of both grades do
the same with ``trieste_mps``. This record gives what the self-tests of the
rename and its three checks showed in run ``names-789cd91``. No layout was
routed in it and no hand-off set was written, so it holds no figure of a
real set. The real sets, their rename counts, equivalence, XOR and the
two-block read are made by the release run of the signed-off layouts, with
``make handoff``, ``make handoff GRADE=1000``, ``make handoff OUTLINE=tall``
and ``make top-check OUTLINE=tall`` with both pair folders.

Run
---

Commit 789cd91, based on main at 45c9681, with the build folder empty after the
machine was replaced. Synthesis and placement of the 900 MHz grade ran first
(39 s and 57 s at ``NUM_CORES=4``) to give the self-test a full-size netlist.
They ran before the branch moved from e5b6cc4 to 45c9681, which adds a record
and pictures only::

   make synth NUM_CORES=4
   make place NUM_CORES=4
   make gds-names-selftest
   make handoff-names-selftest
   make view-equivalence-selftest VIEW_EQ_GOLDEN=tests/cases/handoff_small.v
   make view-equivalence-selftest VIEW_EQ_GOLDEN=build/flow/results/asap7/trieste_mps/base/3_place.v

.. list-table::
   :header-rows: 1

   * - self-test
     - input
     - cases
     - result
     - time
   * - ``gds-names-selftest``
     - small layout, a kit cell, a macro and two via cells
     - rename, XOR, moved and removed wire, three merges
     - 8 of 8
     - 3 s
   * - ``handoff-names-selftest``
     - small wide and tall sets around ``tests/cases/handoff_small.v``
     - rename of both sets, a refused abstract, the two-block read and its
       shared-name case
     - 9 of 9
     - 14 s
   * - ``view-equivalence-selftest``
     - ``tests/cases/handoff_small.v``
     - renamed copy, one swapped cell
     - 2 of 2, 6 compare points
     - 4 s
   * - ``view-equivalence-selftest``
     - the placed netlist, 20,619 registers
     - renamed copy, one swapped cell
     - 2 of 2, 84,349 compare points
     - 10 s

The swapped ``AND2x2`` in the placed netlist was refused with 16
differences::

   view equivalence: 84349 compare points, 20619 registers paired, 0 differences
   ok    renamed copy proved equal
   view equivalence: 84349 compare points, no registers paired, 16 differences, first at u_host_link.read_slot[0]$_DFFE_PP_:data
   ok    swapped cell refused

In the shared-name case the tall set carries ``trieste_mps`` in every view,
and each of the three reads fails::

   FAIL  LEF macro trieste_mps is defined by 2 abstracts (trieste_mps trieste_mps_tall), wanted by trieste_mps.lef alone
   FAIL  u_tall takes macro trieste_mps of trieste_mps.lef, wanted trieste_mps of trieste_mps_tall.lef
   FAIL  both netlists name the block trieste_mps
   FAIL  cell trieste_mps is defined by both blocks and is neither kit cell nor macro

Changes
-------

The first small pair gave both sets the Liberty libraries of the wide
level. The timer then warned ``library trieste_mps_slow already exists``
and linked the tall instance to the wide library's cell, and the read failed
as it should. The small sets now name their libraries by level, as the
hand-off does.

The rename of the text views used to replace each view as it passed, so a
set refused at its abstract kept a renamed netlist and Liberty views. It now
replaces the views only when all ten pass.

Before these changes the top check instantiated ``trieste_mps`` in its
generated top whatever the set, so it could not have linked the tall
derivative's renamed views. It now takes the module name of the set's own
netlist.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ``VIEW_NAME``
     - taken from the sign-off level
     - taken from ``OUTLINE``
   * - block in the top check's top
     - ``trieste_mps`` always
     - module of the set's netlist
   * - set refused by the rename
     - partly renamed
     - left as written
   * - view equivalence self-test in CI
     - placed netlist, after placement
     - ``tests/cases/handoff_small.v``, 4 s
   * - two-block read in CI
     - none
     - small sets, 9 cases

Real sets
---------

``make handoff``, ``make handoff GRADE=1000`` and ``make handoff
OUTLINE=tall`` then ran on the working tree at commit 6305edb with the
view fixes merged, on the wide layouts rebuilt byte for byte and the tall
record layout (run ``signoff-tall-45c9681``), and each wrote 14 files:

.. list-table::
   :header-rows: 1

   * - set
     - views named
     - GDS cells kept / prefixed
     - view equivalence
     - GDS XOR, 46 layers and labels
   * - 900 MHz
     - ``trieste_mps``, 10 of 10
     - 328 / 19
     - 85,627 compare points, 0 differences
     - 0 with a difference
   * - 1000 MHz
     - ``trieste_mps``, 10 of 10
     - 333 / 19
     - 85,465 compare points, 0 differences
     - 0 with a difference
   * - tall
     - ``trieste_mps_tall``, 10 of 10
     - 333 / 19
     - 85,550 compare points, 0 differences
     - 0 with a difference

The 19 prefixed cells are the 6 single vias, 3 signal via arrays and 10 power
grid via arrays of each layout. ``make top-check OUTLINE=tall
TOP_PAIR_WIDE=build/handoff TOP_PAIR_TALL=build/tall/handoff`` read the
900 MHz and the tall set into one top (``top pair: 3 passed, 0 failed``,
the merge holding both blocks' 401 names and the top) and passed its top
check, and ``make top-pair-selftest`` on the same sets passed 6 of 6::

   FAIL  cell trieste_mps is defined by both blocks and is neither kit cell nor macro
   FAIL  tall block: 0 cells missing, 1 changed, of 353
   FAIL  tall cell trieste_mps is changed in the merge
   6 passed, 0 failed

The release run repeats the sets and the top check from a clean clone
(``runs/release_1.5.rst``).

Unchecked
---------

``make view-xor-selftest`` did not run on a real set. The whole CI script did not run,
because its first steps are sign-off runs at 8 threads. Its three name steps
ran one by one as above.

Two weaknesses stay. The merge compares a kit cell's two definitions with
each other and not with the kit, so a kit cell changed alike in both blocks
would pass the merge. The GDS rename takes a cell that already begins with
the prefix as renamed, so a wide set would keep a cell named
``trieste_mps_tall_*`` unprefixed.
