Register polarity probe
=======================

Every flop of the kit gives only ``QN``, so a register that stores the value
of the RTL needs an inverter behind it wherever its readers want that value.
A register that stored the complement would give the true value at ``QN``
and move the inverter in front of ``D``, where synthesis can absorb it into
the data cone. That is the first lever of area recovery in the Trieste-MPS
architecture (Area recovery, Levers, Register polarity), and it is
usable only if the sign-off's ``rtl`` and ``equiv`` checks prove a netlist
with complemented registers against the unchanged RTL and against the
synthesized netlist. This record tests that on release 1.3's 900 MHz
synthesized netlist with every register of the CSR unit (``u_csr``, 119
registers) complemented. It also shows that synthesis cannot be asked to
complement chosen registers.

Synthesis
---------

Synthesis has no control of the polarity of single registers. Its rule that
every register stores the source's value is one switch for the whole
design, and without it the netlist does not change. Under the free register
policy, with the registers kept by name, the netlist is smaller, yet every
register still stores the source's value. The three runs use the synthesis
script of commit 8fe516a (the RTL of release 1.3), changed as the table
says, at 4 threads. The tool's own lines are in
``tools/logs/register_polarity.txt``.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - standard cells um2
     - registers stored as the complement
     - netlist
   * - as released (registers kept, same polarity)
     - 74,396
     - 11,599.7
     - 0 of 20,237
     - the same bytes as release 1.3's
   * - without the same-polarity rule
     - 74,396
     - 11,599.7
     - 0 of 20,237
     - the same bytes as release 1.3's
   * - free register policy, registers kept
     - 71,731
     - 11,374.2
     - 0 of 20,237
     - differs

Probe netlists
--------------

``scripts/complement_registers.py`` stores each chosen register as its
complement. It puts an ``INVx1`` (RVT) in front of ``D`` and another behind
``QN`` onto the net that ``QN`` drove, so that every other net keeps its
value, and writes the list of complemented registers beside the netlist. It
refuses a register with a set or reset pin, a pattern that matches nothing,
and new names that the netlist already has (``make
complement-registers-selftest``, 8 cases). ``u_csr`` has no register with
a set or reset, and its four clock gates match the pattern and stay as
they are.

``make polarity-defs`` copies the netlist as ``build/polarity/control.v``,
writes the probe as ``probe.v`` with ``probe.complemented.txt``, and turns
both into unplaced DEFs on the grade's die (269.568 x 136.080 um, 488 rows
of 4,912 sites) with ``flow/netlist_def.tcl`` in the layout tool. The
sign-off read the unplaced DEFs, so no placement was needed.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers complemented
   * - ``control.v`` (release 1.3's synthesized netlist)
     - 74,396
     - 0
   * - ``probe.v``
     - 74,634
     - 119 (238 inverters added)

Runs
----

Both runs are of commit 8fe516a with the configuration
``signoff/trieste_mps_polarity_probe.toml``, which includes the 900 MHz
grade's settings and takes ``control.v`` as ``synth`` and either DEF as
``def``::

   make polarity-defs POLARITY_NETLIST=/var/cache/trieste_mps/baseline13/900/synth.v
   signoff run signoff/trieste_mps_polarity_probe.toml --only rtl,equiv -D netlist=control \
     --out build/polarity_control -j 4
   signoff run signoff/trieste_mps_polarity_probe.toml --only rtl,equiv --out build/polarity_probe -j 4

.. list-table::
   :header-rows: 1

   * - item
     - control (``build/polarity_control``)
     - probe (``build/polarity_probe``)
   * - ``equiv`` outputs
     - pass, 990 of 990 outputs proved equal to the synthesised netlist
     - fail, 41 of 990 outputs differ from the synthesised netlist
   * - ``equiv`` registers
     - pass, 20238 of 20238 registers' next states proved equal
     - fail, 817 of 20238 registers' next states differ
   * - ``equiv`` ports, clocks, resets, macros
     - pass
     - pass
   * - ``rtl`` outputs
     - pass, 990 of 990 outputs proved equal to the RTL
     - fail, 39 of 990 outputs differ from the RTL
   * - ``rtl`` registers
     - pass, 19961 of 20238 registers' next states proved equal to the RTL
     - fail, 508 of 20191 registers' next states differ from the RTL
   * - ``rtl`` random
     - pass, 0 differences from the RTL in 64 random runs of 20000 cycles
     - not run
   * - ``rtl`` ports, clocks, resets, macros
     - pass
     - pass
   * - verdict with ``--only``
     - SIGNOFF PARTIAL, 2 passed (``equiv`` 27 s, ``rtl`` 479 s)
     - SIGNOFF FAIL, ``equiv`` and ``rtl`` failed (180 s, 383 s)

The control's ``rtl`` leaves 277 of 62,910 compare points to the random
runs (``u_line_match.read_wait``), as the record run ``signoff-89c4db8`` left
276, and its ``equiv`` leaves none. The probe's ``equiv/points.txt`` has 858
lines::

   differs outputs axil_arready
   differs outputs axil_rdata[0]
   differs registers u_csr.age_limit[0]
   differs registers u_csr.axil_arready

The 41 outputs are the AXI4-Lite outputs that the CSR registers drive
(ready and valid flags, ``axil_bresp``, ``axil_rdata``, ``axil_rresp``). The
817 registers are the 119 of ``u_csr`` and the 698 that read CSR fields (320
in each window, 40 in the partition state, 18 in the picker). The probe's
``rtl/points.txt`` has 39 differing outputs, 508 differing registers (70 of
``u_csr`` under their netlist names, 8 under the RTL's field names, and
430 readers) and 629 undecided registers, and the check compares 20,191
registers where the control compared 20,238.

The probe is equal to the control with the complement counted.
``make polarity-equivalence`` pairs every register of the probe with its
namesake in the control and lets it hold the complement. It proves them
equivalent register by register (43,723 compare points, 20,578 registers
and clock-gate latches paired, 119 found complemented, about 4 s). Its
self-test (``make polarity-equivalence-selftest``) puts a buffer in place of
one register's inverter behind ``QN``, and the checker finds that copy not
equivalent at ``axil_rresp[0]``.

Conclusion
----------

The sign-off does not prove complemented registers. Both logic checks pass
on the unchanged netlist and fail on the same netlist with 119 registers
complemented, although that netlist is equivalent to it. They pair a
register with its namesake by value, and the logic checks' settings have
no entry for a register that holds the complement. So register polarity is
not used in release 1.4, and the number of registers that would have
qualified under the architecture's rule was not worked out. The census bounds it
from above for the chain case. 700 registers of the 900 MHz synthesized
netlist would lose an inverter at both ends, saving 31.6 um2, 0.3% of the
standard-cell area (``runs/area_census_1.3.rst``).

Not tried: listing the complemented registers as moved registers in the
sign-off's configuration would rest their next states on random runs, which
is not a proof, and was not run. The free-policy netlist of the synthesis
table (225 um2 less standard-cell area, every register at its own polarity)
was neither placed nor given to the sign-off.
