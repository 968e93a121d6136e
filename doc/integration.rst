=================================
Cerium-XBAR integration notes
=================================


1. Block
========

Cerium-XBAR is handed over as one flat IHP SG13G2 macro named ``cerium_xbar``.
In run r10, the release run, it holds 120,715 placed standard cells without fill and eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAM macros, and it uses the routing layers Metal1 to Metal5 and the supply layer TopMetal1.
The core runs on ``clk_core`` at 133.33 MHz and the AHB-Lite slave on ``clk_fabric`` at 50 MHz.

The figures of this document come from run r10, the ``make signoff`` run of release 1.0 from a clean checkout, and from the views that ``make views`` wrote from its final database.
The block is not signed off.
Run r10 ended with setup at -0.224 ns on 51 endpoints at the slow corner, and with slew over the SRAM's input limit on 8 SRAM address and data pins at the slow corner (section 8.2).


2. Hand-off views
=================

2.1 Views and targets
---------------------

``make views`` builds every view below from the final database into the build folder (``build/cerium_xbar/`` by default).
None of them is committed.
The views are listed below with their files, the make target that writes them and their corners.

==========================  ===============================  =================  ==================
View                        File                             Written by         Corners
==========================  ===============================  =================  ==================
Layout                      ``final.gds``                    ``make gds``       --
Abstract                    ``final_abstract.lef``           ``make views``     --
Pin order                   ``final_pins.txt``               ``make views``     --
Timing models               ``final_slow.lib``,              ``make views``     slow, typ, fast
                            ``final_typ.lib``,
                            ``final_fast.lib``
Scan-inserted netlist       ``final.v``                      ``make finish``    --
Scan chains                 ``final_chains.txt``             ``make views``     --
Parasitics                  ``final_slow.spef``,             ``make views``     slow, typ, fast
                            ``final_typ.spef``,
                            ``final_fast.spef``
Constraints                 ``final_func.sdc``,              ``make views``     slow, typ, fast
                            ``final_shift.sdc``                                 (section 2.5)
Final DEF and database      ``final.def``, ``final.odb``     ``make finish``    --
==========================  ===============================  =================  ==================

The corners are those of the kit's libraries.
The corner names are used as listed below.

======  ===================  ============================  ===================
Corner  Standard cells       SRAM                          Wire capacitance
======  ===================  ============================  ===================
slow    1.08 V, 125 C        1.08 V, 125 C                 extracted x 1.12
typ     1.20 V, 25 C         1.20 V, 25 C                  extracted x 1.00
fast    1.32 V, -40 C        1.32 V, -55 C                 extracted x 0.88
======  ===================  ============================  ===================

``make check-views`` runs the three checks of the views (sections 2.3, 2.4 and 2.5), and ``make scan-sim SCAN_NETLIST=build/cerium_xbar/final.v`` simulates scan shift on the hand-off netlist (section 7).
Each check prints a PASS or FAIL line for each item and fails the make target on any miss.

2.2 Layout
----------

``final.gds`` is written from the final DEF with the kit's standard-cell and SRAM layouts merged in, so that it is complete for tape-out.
It is the file that the sign-off DRC and LVS read, and the sign-off record lists the same file by its hash.
The GDS of run r10 was read back with KLayout.
It has one top cell and 203 cells, its bounding box is the die, and it holds no shape on TopMetal2 (134) or TopVia2 (133).
The only empty cells are four frames of the SRAM's own bit-cell array, which are empty in the kit's layout as well.
The GDS holds no metal fill.

2.3 Abstract and pin order
--------------------------

``final_abstract.lef`` is written from the final database by ``flow/abstract.tcl``.
It holds the outline, every signal pin with its shape on Metal3 or Metal4 at the die edge, and the supply pins as the TopMetal1 straps.
Metal1 to Metal5 and TopMetal1 are obstructed over the whole die, less each pin shape grown by one track pitch of its layer, so that every pin is reached from outside the block and no chip wire crosses the block on those layers.
TopMetal2 and TopVia2 are not used, and the abstract carries no antenna data.

``final_pins.txt`` is the pin-order file for the chip.
It is written from the final database, from which the final DEF is written, and gives the edge, order, port, direction, layer and pin centre of every pin.
West and east pins are counted from the north, north and south pins and the supply straps from the west.

``make check-abstract`` reads the abstract with the kit's technology LEF in a fresh OpenROAD session.
It checks the outline against the final DEF's die area, the name, layer and shape of every pin against the final DEF, the side and order of every pin against ``flow/pin_order.cfg`` (the order of the floorplan), the pin layers of each edge, the obstructed layers, that no obstruction covers a pin of its own layer, and that no TopMetal2 shape is present.
It compares the pin-order file with the abstract as well.
On the views of run r10 it passed every item.
With one west pin moved to Metal2 or two address pins swapped (the cases ``tests/cases/abstract_pin_layer.sed`` and ``abstract_pins_swapped.sed`` given as ``ABSTRACT_EDIT``), it failed.

2.4 Timing models
-----------------

Each corner's Liberty model is written by ``flow/timing_model.tcl`` in an OpenROAD session of its own, from the final database with the corner's SPEF and the functional constraints.
The models cover the functional mode only.
Each input carries scalar setup and hold arcs to its clock, each output a clock-to-output arc that is a table of the output load, and each clock pin its minimum and maximum latency.

Two rules apply when the models are used.

* The constraints' driving cell is kept off the clock pins while a model is written, because the tool would count its delay into every arc and the chip's own clock driver would be counted twice.
  Each clock pin is given the slew that the kit's 4x buffer gives there instead (``clk_core`` 0.249 ns rising at the slow corner, 0.150 ns at typical and 0.089 ns at fast), since the scalar arcs do not follow the clock slew.
* The tool leaves the constraints' 5% derates out of the arcs, so the models are nominal.
  A derate on cell delays in the chip's timing reaches the clock-to-output arcs of the model but not its setup and hold arcs.
  The block's own 5% derates make the input setup and hold checks tighter than the model by the amounts listed in section 6.3, and the chip must keep that much margin at the block's inputs.

``make check-timing-model`` times six input and six output ports of each model in a wrapper, with the hand-off SDC and the derates at 1.0.
It times the same ports in the block, from the final database with the corner's SPEF and the same SDC, also with the derates at 1.0, and compares each setup and hold slack.
The tolerance is 50 ps.
The model's arcs are scalars taken at the block's own input slews, and in the wrapper the drivers see only the model's pin capacitance and not the extracted wire behind the pin.
That moves the slew and the delay of the first cell by a few tens of ps, and a wrong arc is off by much more.
On the views of run r10 every port agreed within 31 ps at the slow corner, 29 ps at typical and 26 ps at fast (run r7: 32, 27 and 24 ps).
With one input setup arc raised to 1.8 ns (``tests/cases/timing_model_setup_arc.sed`` given as ``MODEL_EDIT``), it failed at the slow corner on that port, 0.542 ns off.
The check also lists the block's slack with the derates.
On the views of run r4, a separate run of the same check with the flow's own constraints in the block gave the same slacks to 0.1 ps at the slow and fast corners, for example -0.264 ns at ``mst0_req_addr[29]`` at the slow corner, which was the sign-off figure of run r4.

2.5 Constraints
---------------

``final_func.sdc`` and ``final_shift.sdc`` are the hand-off constraints of the two modes.
They are written by ``flow/handoff_sdc.tcl`` from ``constraints/func.sdc`` and ``constraints/shift.sdc``, which stay the flow's sources.
Each source SDC is read in a session of its own for each corner, after the corner's SPEF, as the sign-off timing reads it.
There the port delays count from the clock arrival at one register near the mean arrival of the port registers.
The hand-off SDC gives them as numbers from the ideal clock edge instead, and it calls no script.
An input delay is the budget plus the register's clock arrival, and an output delay is the budget less it, with the late arrival for ``-max`` and the early arrival for ``-min``.

The arrivals differ by corner, so each hand-off SDC holds a table of them, and the variable ``::cerium_xbar_corner`` selects the corner (slow if it is not set).
The arrivals of run r10 are listed below, in ns.

========  ==============  ==============  ==============
Corner    ``clk_core``    ``clk_fabric``  Used in
          early, late     early, late
========  ==============  ==============  ==============
slow      2.805, 3.101    1.230, 1.360    func, shift
typ       1.778, 1.965    0.793, 0.877    func, shift
fast      1.214, 1.342    0.529, 0.585    func, shift
========  ==============  ==============  ==============

These arrivals include the kit's 4x buffer as the driver of each clock pin, the 5% derates and the corner's parasitics.
A chip whose clock reaches the block's pin with another delay or slew must shift the budgets by the difference.

``make check-handoff-sdc`` reads each hand-off SDC alone in a fresh OpenSTA session with the hand-off netlist and the kit's slow Liberty.
It fails on a script call, on any warning of ``read_sdc`` (a name that matches nothing gives one), on an unconstrained endpoint and on any finding of ``check_setup`` other than the two reset pins, which carry a maximum delay instead of an input delay.
In the shift mode the reset synchronizers pass the raw reset pins, so the first stages of the two synchronizers that carry each reset into the other domain sample a reset pin as data.
``check_setup`` lists those two D pins as unconstrained, although the reset pins' maximum delay bounds them, so the check asks the timer for a constrained maximum path to each endpoint that ``check_setup`` lists, and passes it only if one is found.
Both modes passed on the views of run r10.
On the views of run r17, both modes passed, and the shift mode had 2 endpoints bounded by the reset pins' maximum delay alone, with slacks of 6.870 and 6.644 ns at the slow corner.
With the phase input renamed in the port delays (``tests/cases/handoff_sdc_unmatched.sed`` given as ``HANDOFF_SDC_EDIT``), both failed on the unmatched name, one unconstrained endpoint and the missing input delay.
With the reset pins' maximum delay taken out (``tests/cases/handoff_sdc_reset_bound.sed``), the shift mode failed on the 2 endpoints, and the functional mode passed.

2.6 Parasitics
--------------

``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef`` hold the wires extracted by OpenROAD with the kit's extraction rules.
These rules are nominal, so the slow and fast files carry the wire capacitance raised and lowered by 12%, as the sign-off timing applies it.
The scale is written into the unit line (``*C_UNIT 1.12 PF``), and every capacitance in the file is given in that unit.
Resistance is not scaled.


3. Outline, pins and layers
===========================

3.1 Outline
-----------

The outline is a rectangle with its origin at the lower left corner.
Its sizes are given below.

=================  ============================  =====================
Item               Size (um)                     Origin (um)
=================  ============================  =====================
die                3,081.12 x 1,553.58           (0, 0)
core               3,060.96 x 1,530.90           (10.08, 11.34)
=================  ============================  =====================

The die covers 4.787 mm2.

3.2 Signal pins
---------------

Every signal pin is a rectangle at the die edge, 0.6 um deep and 0.3 um wide.
The pins of each edge are listed below.
The order within each group is that of ``flow/pin_order.cfg``, and a bus is placed from its highest bit down.

=======  =====  =======  =========  ==============================  ===================================================
Edge     Pins   Layer    Pitch      Span (um)                       Order
=======  =====  =======  =========  ==============================  ===================================================
west     912    Metal3   1.26 um    y 59.75 to 1,493.84             masters 0 to 3 from the north, 228 pins each,
                                                                    request link then completion link
east     912    Metal3   1.26 um    y 59.75 to 1,493.84             targets 0 to 3 from the north, 228 pins each,
                                                                    request link then completion link
north    89     Metal4   6.72 um    x 2,163.36 to 2,754.72          ``clk_fabric``, ``rst_fabric_n``, then the
                                                                    AHB-Lite slave from the west
south    37     Metal4   32.64 um   x 953.28 to 2,128.32            ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
                                                                    ``rst_core_n``, ``clk_core``, ``bp_phase``,
                                                                    ``scan_out[15:0]``, from the west
=======  =====  =======  =========  ==============================  ===================================================

The 228 pins of each lane span 286 um in the middle of the lane's quarter of the core height, and port k of the west edge faces port k of the east edge at the same heights.
The positions of the pins are given in ``final_pins.txt``.

3.3 Layers
----------

Inside the block, signals are routed on Metal2 to Metal5, Metal1 carries the cells' pins and rails, and the power grid uses Metal1, Metal5 and TopMetal1.
Run r10 has no signal wire on Metal1, TopMetal1 or TopMetal2, by the router's own count after the last ECO round.
TopMetal2 is left to the chip, and the chip may route over the block only on TopMetal2.


4. Supplies
===========

4.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps of the block's grid.
They run north to south over the core, and the chip's TopMetal2 grid must connect to every strap through TopVia2.
The straps are listed below.

=========  =======  ========  =========  =====================  ==============================
Net        Straps   Width     Pitch      First and last x (um)  y (um)
=========  =======  ========  =========  =====================  ==============================
``VSS``    41       2.2 um    75.6 um    23.68, 3,047.68        11.12 to 1,542.87
``VDD``    40       2.2 um    75.6 um    61.48, 3,009.88        11.12 to 1,542.87
=========  =======  ========  =========  =====================  ==============================

The straps alternate 37.8 um apart, beginning and ending with ``VSS``.
The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block.

4.2 Static IR drop
------------------

The static IR drop inside the block was measured by the sign-off command in run r10.
It took the power of the workload run, 147.3 mW at 1.2 V, and ideal supplies at every TopMetal1 strap.
The results are listed below.

=========  ==================  ===============  ==================================
Rail       Worst drop          Of 1.2 V         Share of the 3% limit per rail
=========  ==================  ===============  ==================================
``VDD``    2.29 mV             0.19%            6.4%
``VSS``    2.11 mV             0.18%            5.9%
=========  ==================  ===============  ==================================

The drops of the block and of the chip add up, so the chip's grid down to the TopMetal1 straps may drop at most 2.81% on ``VDD`` and 2.82% on ``VSS`` at this power.
The chip's own grid was not analysed here.


5. Clocks, resets and phase
===========================

5.1 Clocks
----------

Both clocks enter at pins, and the block generates, divides and multiplexes no clock.
The clocks at the boundary are listed below.
The latency is the nominal range of run r10's models from the clock pin to the registers at each corner, rising and falling, with the kit driver's slew at the pin and without the driver's own delay.
Run r10's registers arrive 2.78 to 3.36 ns after the ``clk_core`` pin at the slow corner, with wires estimated from placement and the derates (the specification, section 6.6).

==============  ======  ======  =======  ==================  ==================  ==================  ==================
Clock           Edge    Period  Period   Pin capacitance     Latency slow        Latency typ         Latency fast
                        func    shift    slow / typ / fast
==============  ======  ======  =======  ==================  ==================  ==================  ==================
``clk_core``    south   7.5 ns  40 ns    198 / 183 / 168 fF  2.56 to 3.19 ns     1.64 to 2.10 ns     1.14 to 1.46 ns
``clk_fabric``  north   20 ns   40 ns    99 / 94 / 89 fF     1.10 to 1.35 ns     0.71 to 0.87 ns     0.48 to 0.59 ns
==============  ======  ======  =======  ==================  ==================  ==================  ==================

The setup uncertainty is 0.25 ns on ``clk_core`` and 0.6 ns on ``clk_fabric``, and the hold uncertainty is 0.05 ns on both.
The two clocks are asynchronous to each other, and every crossing inside the block is bounded by one core period (7.5 ns) without a hold check.

5.2 Resets
----------

``rst_core_n`` (south) and ``rst_fabric_n`` (north) are active low and asynchronous.
Each is released through a two-stage synchronizer in each clock domain, so the chip need not align the release with either clock.
Inside the block each reset pin reaches the first synchronizer stages within 7.5 ns (a maximum delay without clock latency), and it has no hold check.
In the shift mode ``test_mode`` bypasses the synchronizers, and the reset pins then act directly on the flip-flops.

While ``rst_fabric_n`` is asserted, ``ahb_hready`` may take any value, so it can be tied to ``ahb_hreadyout``, and ``ahb_hreadyout`` is low until the third ``clk_fabric`` edge after the pin rises.
A transfer that the master starts in the first cycle after the rise is held and carried out, and one started while the pin is low has no effect, so the master must keep ``ahb_htrans`` at IDLE during the reset, as the AHB-Lite protocol requires of a master.
The AHB5 edition of the AMBA AHB protocol specification asks a subordinate to hold HREADYOUT high during reset.
``ahb_hreadyout`` is held low instead, because the slave leaves its reset two edges after the pin and only a low ``ahb_hreadyout`` holds a transfer of the first cycle until then.
On a bus that relies on the AHB5 rule, the chip must keep this slave deselected until ``ahb_hreadyout`` rises.

5.3 Backplane phase
-------------------

``bp_phase`` (south) is high in the second core cycle of each backplane cycle and comes from the chip's clock generator.
It is an input on ``clk_core`` with the budget of the west ports, 3.0 ns, and a minimum delay of 0 ns.
The block locks its own phase to the pin after the core reset and checks the pin in every cycle afterwards.


6. Port budgets
===============

6.1 Functional mode
-------------------

Every port is timed in one core cycle, and no path crosses the block from input to output.
The budgets are the delays outside the block, counted from the clock arrival at the block's port registers (section 2.5).
They are listed below.

============================  ==========  ===========  ============  ==========
Ports                         Clock       Input max    Output max    Min
============================  ==========  ===========  ============  ==========
``mst*``, west                clk_core    3.0 ns       3.0 ns        0 ns
``tgt*``, east                clk_core    3.4 ns       3.4 ns        0 ns
``ahb_*``, north              clk_fabric  10.0 ns      10.0 ns       0 ns
``bp_phase``                  clk_core    3.0 ns       --            0 ns
``scan_*``, chains 0 to 14    clk_core    3.0 ns       3.0 ns        0 ns
``scan_*``, chain 15          clk_fabric  3.0 ns       3.0 ns        0 ns
============================  ==========  ===========  ============  ==========

Every input is driven by the kit's 4x buffer (``sg13g2_buf_4``) and every output drives 10 fF.
The last register of each chain also serves the function, so its ``scan_out`` pin is timed in the functional mode.

6.2 Shift mode
--------------

In the shift mode both clock pins carry the 25 MHz tester clock, and every port has an input or output delay of 10 ns, a quarter of the period, with a minimum of 0 ns.
Ports other than the chain ends still toggle during shift and are timed against the clock of their registers.

6.3 Slack at the ports
----------------------

The slack of the port paths of run r10 at the slow corner, timed in the block with its 5% derates, and the amount by which the derates tighten each check against the nominal model, are listed below.

=====================  ===========  ===========  ================  ================
Port                   Setup slack  Hold slack   Setup tightened   Hold tightened
                                                 by the derates    by the derates
=====================  ===========  ===========  ================  ================
``mst0_req_addr[29]``  1.484 ns     0.835 ns     0.242 ns          0.218 ns
``mst2_req_valid``     0.135 ns     0.805 ns     0.312 ns          0.192 ns
``tgt1_cpl_data[17]``  1.752 ns     0.934 ns     0.213 ns          0.200 ns
``tgt3_cpl_valid``     0.434 ns     0.462 ns     0.276 ns          0.178 ns
``ahb_haddr[3]``       3.185 ns     1.342 ns     0.344 ns          0.129 ns
``bp_phase``           2.766 ns     0.669 ns     0.176 ns          0.174 ns
``mst1_cpl_data[5]``   3.343 ns     0.751 ns     0.191 ns          0.190 ns
``mst0_req_ready``     2.841 ns     1.119 ns     0.215 ns          0.209 ns
``tgt3_req_valid``     3.013 ns     0.702 ns     0.188 ns          0.187 ns
``tgt2_req_data[40]``  3.118 ns     0.585 ns     0.183 ns          0.181 ns
``ahb_hrdata[7]``      8.821 ns     0.472 ns     0.092 ns          0.092 ns
``ahb_hreadyout``      8.792 ns     0.497 ns     0.094 ns          0.094 ns
=====================  ===========  ===========  ================  ================

On these twelve ports the derates tighten the input checks by up to 0.34 ns (setup) and 0.22 ns (hold) at the slow corner, 0.21 ns and 0.14 ns at typical, and 0.14 ns and 0.09 ns at fast.
These ports are a sample, and a longer input path is tightened more, by 5% of its delay and of the clock latency.
For the outputs, a 5% derate on the model's clock-to-output arcs gives back most of the block's own margin.


7. Test
=======

The block has full scan with 16 chains and the two modes listed below.

=========  ==============  ================  =============  =============
Mode       ``clk_core``    ``clk_fabric``    ``scan_en``    ``test_mode``
=========  ==============  ================  =============  =============
func       133.33 MHz      50 MHz            0              0
shift      25 MHz          25 MHz            1              1
=========  ==============  ================  =============  =============

``scan_en`` selects the scan input of every scan flip-flop.
``test_mode`` holds every clock gate open and bypasses the reset synchronizers, so that the tester controls every flip-flop.
Both pins are static in each mode, and the chip must tie them low in functional operation.
No chain crosses a clock domain, so no lockup latch is used.

The chains of the hand-off netlist are listed below, as ``final_chains.txt`` gives them for run r10.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, every chain is non-inverting, and the first register takes ``scan_in``.

=====  ======  ==========  ==================================================  =================================================
Chain  Length  Clock       First register                                      Last register
=====  ======  ==========  ==================================================  =================================================
0      1046    clk_core    ``mst3_cpl_data[44]_reg``                           ``u_back_3.u_monitor.retry_count[66]_reg``
1      1046    clk_core    ``mst3_cpl_addr[10]_reg``                           ``tgt3_cpl_ready_reg``
2      1046    clk_core    ``u_front_3.u_request_buffer.spare_data[67]_reg``   ``u_back_3.u_monitor.u_tag.count[8]_reg``
3      1046    clk_core    ``mst2_cpl_tag[0]_reg``                             ``tgt3_req_valid_reg``
4      1046    clk_core    ``mst2_cpl_data[25]_reg``                           ``u_back_2.u_monitor.retry_count[9]_reg``
5      1046    clk_core    ``mst2_cpl_addr[29]_reg``                           ``tgt2_cpl_ready_reg``
6      1046    clk_core    ``u_front_2.u_request_buffer.spare_data[56]_reg``   ``u_back_2.u_monitor.u_completion.count[12]_reg``
7      1046    clk_core    ``mst1_cpl_cmd[1]_reg``                             ``tgt2_req_valid_reg``
8      1046    clk_core    ``mst1_cpl_data[38]_reg``                           ``u_back_1.take_block_reg``
9      1046    clk_core    ``mst1_cpl_addr[19]_reg``                           ``tgt1_cpl_ready_reg``
10     1046    clk_core    ``mst1_cpl_addr[30]_reg``                           ``tgt1_req_valid_reg``
11     1050    clk_core    ``mst0_cpl_be[1]_reg``                              ``u_back_1.u_monitor.retry_count[90]_reg``
12     1046    clk_core    ``mst0_cpl_data[47]_reg``                           ``u_back_0.u_completion_buffer.count[1]_reg``
13     1046    clk_core    ``mst0_cpl_addr[22]_reg``                           ``tgt0_cpl_ready_reg``
14     1037    clk_core    ``u_front_0.u_request_buffer.spare_data[45]_reg``   ``tgt0_req_valid_reg``
15     383     clk_fabric  ``u_control.config_message[15]_reg``                ``ahb_irq_reg``
=====  ======  ==========  ==================================================  =================================================

The chains hold 16,068 scan flip-flops in all.
``make scan-sim`` with ``SCAN_NETLIST`` set to the hand-off netlist traced all 16 chains in ``final.v``, found them equal to the stitching report, and shifted a pattern through every chain in a Verilator simulation of the netlist.
On the views of run r10 it passed with no mismatch in 3,710 shift cycles.


8. Integration
==============

8.1 What the chip must do
-------------------------

* Place the block in its orientation as delivered, with the west edge towards the backplane masters and the east edge towards the targets, and keep every pin reachable on its own layer from outside the outline.
* Connect a TopMetal2 grid to every TopMetal1 strap through TopVia2, and keep its drop within the share of section 4.2.
* Route over the block only on TopMetal2.
* Drive ``clk_core``, ``clk_fabric`` and ``bp_phase`` as section 5 gives them, and shift the port budgets by any difference between the chip's clock arrival at the pins and the arrivals of section 2.5.
* Keep the margin of section 6.3 at the block's inputs when timing with the nominal models, or time the block with the hand-off netlist, SPEF and SDC.
* Tie ``scan_en`` and ``test_mode`` low in functional operation, and ignore the backplane outputs until the first core reset, as the Cerium-XBAR interface specification, section 7.1, states.
* Add metal fill over the block to the kit's density rules and check density, antennas on the chip's wires to the block's pins, and DRC and LVS with the block in place.

8.2 What was not checked in the block
-------------------------------------

* Metal density, which the sign-off DRC does not check. The GDS holds no fill.
* The SRAM macros are black boxes to the block's DRC and LVS, and their contents are the kit's.
* Setup at the slow corner failed by 0.224 ns on 51 endpoints in run r10, and 8 SRAM address and data pins exceeded the SRAM's input slew limit at the slow corner (1.065 ns against 0.595 ns at worst), 6 at typical and 6 at fast.
  The worst setup paths run from a back end's tag table into the enable of its error record's clock gate.
* The chip's grid and its IR drop, and the block's IR drop under a dynamic load.
* The timing models were compared with the block on twelve ports at each corner, not on every port, and they cover the functional mode only.
* The hand-off SDC was read alone at the slow corner only.
  Its commands are the same at every corner, which ``flow/handoff_sdc.tcl`` checks when it joins the corners, and only the table of arrivals differs.
* The abstract carries no antenna data for the pins.


9. Kit differences
==================

9.1 Wrapper cells
-----------------

The same RTL tree builds the IHP block and the sky130 reference ``cerium_xbar_sky130``, which is synthesized only.
Each level's design description chooses the kit by taking its wrappers from ``rtl/kit/ihp/`` or ``rtl/kit/sky130/``.
Every kit cell that the RTL names is in these wrappers, and they are listed below.

====================  ========================================  ==========================================  =============================================
Wrapper               IHP SG13G2                                sky130                                      Reason
====================  ========================================  ==========================================  =============================================
``cx_sram_256x64``    one ``RM_IHPSG13_1P_256x64_c2_bm_bist``   two ``sky130_sram_1kbyte_1rw1r_32x256_8``,  two-port IHP macros would double the macro
                      single-port macro, write and read slots   one for each 32-bit half, written on port   count, so each buffer is one single-port macro
                      share its port, bit mask high, ``A_DLY``  0 and read on port 1 in the same slots      that alternates write and read slots at twice
                      tied to 1, BIST port tied off                                                         the backplane rate. The sky130 pair keeps the
                                                                                                            same slot timing.
``cx_clock_gate``     ``sg13g2_slgcp_1``                        ``sky130_fd_sc_hd__sdlclkp_1``              each kit's integrated clock gate with a test
                                                                                                            enable, held open by ``test_mode``
====================  ========================================  ==========================================  =============================================

The synchronizer ``cx_sync`` is two flip-flops in plain RTL and is the same in both kits.
No clock mux and no delay flip-flop is instantiated by name, because both clocks come from pins in every mode.

9.2 Cells the flow names
------------------------

The flow settings also name kit cells, which the tools insert.
They are listed below.

======================  ==========================================  ================================
Use                     IHP SG13G2                                  sky130
======================  ==========================================  ================================
tie high and low        ``sg13g2_tiehi``, ``sg13g2_tielo``          ``sky130_fd_sc_hd__conb_1``
pass buffer             ``sg13g2_buf_1``                            ``sky130_fd_sc_hd__buf_2``
synthesis driver        ``sg13g2_buf_4``                            ``sky130_fd_sc_hd__buf_4``
not used                ``sg13g2_lgcp_1``, ``sg13g2_sighold``,      ``*probe*``, ``*lpflow*``
                        ``sg13g2_slgcp_1``, ``sg13g2_dfrbp_2``
======================  ==========================================  ================================

The IHP flow alone places, so the clock-tree buffers, hold delay cells, antenna diode and fill cells of its settings have no sky130 counterpart.

9.3 Constraints
---------------

The constraints for IHP are new.
The sky130 block's own constraints are not part of this repository, so the table below compares the IHP constraints with the sky130 block as the Cerium-XBAR specification describes it, and with the sky130 reference build, which reads the same SDC files.

=====================================  ===========================  ==================================  ============================================
Constraint                             IHP SG13G2                   sky130                              Reason
=====================================  ===========================  ==================================  ============================================
``clk_core`` period                    7.5 ns (133.33 MHz)          15 ns (66.67 MHz, the backplane     single-port SRAMs need a write and a read
                                                                    rate) in the sky130 block           slot in each backplane cycle
Driving cell on every input            ``sg13g2_buf_4``             ``sky130_fd_sc_hd__buf_4``          each kit's 4x buffer
Derate on the SRAMs                    5%, as on every cell         10%                                 sky130's SRAM has a typical view only
SRAM output capacitance limit          0.064 pF in the flow's copy  the macro's own Liberty             the IHP Liberty gives A_DOUT 6.4e-14 pF, below
                                       of the SRAM Liberty                                              any wire, while its tables reach 0.064 pF
Shift mode constraints                 read in sign-off             not read                            the reference is synthesized only, and its
                                                                                                        sign-off runs the function and logic checks
                                                                                                        and the early checks of its netlist
=====================================  ===========================  ==================================  ============================================

The clock uncertainties, port budgets, reset bounds and crossing bounds are the same in both builds.
The floorplan, power grid, clock tree and routing exist only for IHP.
