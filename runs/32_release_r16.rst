Release run r16: make signoff of commit d0bf10d, block signed off
===================================================================

Run
---

Run r16 is ``make signoff`` from a clean clone of commit d0bf10d on eight
threads (the default of ``flow/config.mk``), with the build folder empty at
the start, on a new machine of the same kind and with the same tool
versions as t10 (OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d). The clone
stayed on d0bf10d, and nothing else ran beside it apart from the view
cases below, each on one thread. It started at 21:27 UTC and its stages
ended as listed below. The block's sign-off gave SIGNOFF PASS at 05:08;
the sky130 reference and the project's own checks, which run after it,
had not ended when this record was written.

==================  ============  =============================
Stage               Ended         Duration
==================  ============  =============================
synthesis           21:29         2 min
floorplan to place  21:40         11 min
clock tree          21:46         6 min
global route        22:02         16 min
route               23:39         97 min
eco_1               01:11         92 min
eco_2               01:56         45 min
eco                 02:38         42 min
finish, GDS         02:41         3 min
views               02:52         11 min
block sign-off      05:08         136 min (DRC 8,182 s)
==================  ============  =============================

Stages
------

Every stage report equals r15's (record 31) and t10's to the last digit
printed:

* place: setup -0.098 ns, TNS -1.533 ns; clock tree: -0.001 ns;
* global route: -0.083 ns, TNS -0.390 ns, hold -0.016 ns;
* route: -0.714 ns, TNS -55.638 ns, hold -0.087 ns;
* eco_1, as the second round read it: -0.081 ns, TNS -0.281 ns, hold
  -0.002 ns; eco_2, as the third round read it: -0.011 ns, hold met.

The ECO rounds printed the same lines as r15's. The first round swapped
one hold delay cell (``hold65737`` to ``sg13g2_buf_2``), added 26 clock
buffers for useful skew, rerouted 3,147 nets of which the global router
routed 4,747, and gave 219 of 4,610 unchanged clock nets their guides back.
The second added 7 skew buffers and rerouted 844 nets, and the third
rerouted 100; neither found a clock net with new guides. The router's
count after the last round is 9,574,864 um of signal wire on Metal2 to
Metal5 and none on Metal1, TopMetal1 or TopMetal2.

The synthesis netlist and the route SPEF of r15 were on the machine that
was replaced, and no hash of them was recorded, so they were not compared
byte for byte. They are judged equal from the stage reports above and from
the synthesized cell count of Yosys ``stat`` (78,414, as in r15's run
table row for synthesis). The hashes of r16's
files are recorded here for the next run: ``synth.v`` sha256 begins
10f03d23306d2e37, and ``route.spef`` without its date line 721542496c010764.

Sign-off
--------

The block's sign-off run (``signoff run signoff/cerium_xbar.toml --record
-j 8``) began at 02:52. By 04:50 it had printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  bench        16 of 16 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  placement    3 of 3 items passed, 206 s
    PASS  crossings    7 of 7 items passed, 253 s
    PASS  grid         7 of 7 items passed, 261 s
    PASS  antenna      1 of 1 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 368 s
    PASS  macros       7 of 7 items passed, 670 s
    PASS  power        4 of 4 items passed, 824 s
    PASS  parasitics   3 of 3 items passed, 914 s
    PASS  electrical   19 of 19 items passed, 915 s
    PASS  corners      12 of 12 items passed, 917 s
    PASS  slack        39 of 39 items passed, 918 s
    PASS  routing      6 of 6 items passed, 1357 s
    PASS  ir           2 of 2 items passed, 1470 s
    PASS  gatesim      24 of 24 items passed, 1474 s
    PASS  lvs          10 of 10 items passed, 1534 s
    PASS  rtl          7 of 7 items passed, 1836 s
    PASS  clocks       16 of 16 items passed, 1871 s
    PASS  constrained  19 of 19 items passed, 1871 s
    PASS  exceptions   3 of 3 items passed, 1872 s
    PASS  sdc          21 of 21 items passed, 1874 s
    PASS  mutants      2 of 2 items passed, 1984 s

and then::

    PASS  drc          3 of 3 items passed, 8182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cerium_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures line gives setup +0.070655 ns, hold +0.050748 ns, 146.37 mW,
78,406 synthesized cells and 9.5749e6 um of wire, and the
``runs/signoff.csv`` that its ``--record`` wrote equals r15's line for
line. The IR drop was 2.04 mV on VDD (0.17%) and 1.76 mV on VSS (0.15%).
The mutant check lists survivors 0, 94, 97 and 104, as in r15. DRC took
8,182 s against r15's 5,344 s; its ``extra0`` part alone ran from 03:03 to
after 04:50, and the cause was not examined. Port skew, clock slew and
cell slew were not read from the report before this record was written.
The sky130 reference and the project's own checks had not ended.

Views
-----

``make views`` wrote every view of the README's hand-off table from the
final database. ``make check-views`` of the same ``make signoff`` had not
ended when this record was written. The figures below were read from these
views, for the integration notes: the placed instances of ``final.odb`` by type (122,015 cells,
634 antenna diodes, 185,033 fill cells and 8 SRAMs), the GDS read back with
KLayout's Python module (one top cell, 200 cells, bounding box equal to the
DEF's die, no shape on TopMetal2, TopVia2 or the fill datatype 22, and four
empty cells, the frames of the SRAM's bit-cell array), the pin table and the
abstract's straps, the chain table, the arrival tables of both hand-off
SDCs, the clock pins' capacitance and latency in the three Liberty views,
and the port tables that ``make check-timing-model`` prints.

On a copy of r16's views, in a second clone of d0bf10d,
``make check-timing-model`` passed at all three corners, every port within
28 ps at slow, 24 ps at typical and 21 ps at fast (tolerance 50 ps). Each
view check was also run there with its test case:

* ``ABSTRACT_EDIT=tests/cases/abstract_pin_layer.sed`` (one west pin moved
  to Metal2): 4 checks failed (shapes, layers, pin access, pin table).
* ``ABSTRACT_EDIT=tests/cases/abstract_pins_swapped.sed`` (two address pins
  swapped): 3 checks failed (shapes, west order, pin table).
* ``HANDOFF_SDC_EDIT=tests/cases/handoff_sdc_unmatched.sed`` (the phase
  input renamed in its port delays): in each mode 3 checks failed (two
  ``read_sdc`` warnings, one unconstrained endpoint, the missing input
  delay of ``bp_phase``).
* ``MODEL_EDIT=tests/cases/timing_model_setup_arc.sed`` at the slow corner
  first stopped with "changes nothing": the case matched only a positive
  arc value, and r16's setup arc of ``mst0_req_addr[29]`` is -0.147 ns.
  The case now matches a signed value. Run again, it failed on that port
  alone, 1.929 ns off (tolerance 0.050 ns).

Figures against r15
-------------------

Every stage report, the ECO's own counts, the layout picture of the finish
stage (``reports/final.png``, byte for byte), setup, hold, power, IR drop,
the synthesized cell count and ``runs/signoff.csv`` equal r15's.

Open
----

* The sky130 reference and the project's own checks of r16 had not ended
  when this record was written; r16's build folder keeps every stage, so a
  clean clone of d0bf10d on it runs only the remaining steps.
* Port skew, clock slew and cell slew of r16 are to be read from its
  report, and the README, release 1.1 and ``doc/integration.rst`` follow
  the own checks.
