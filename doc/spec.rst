=========================
Cerium-XBAR specification
=========================


1. Design
=========

Cerium-XBAR is the four-port bridge switch core of the backplane interface chip.
It was built on sky130, and this version moves it to IHP SG13G2 as a second source, with the core clock raised to twice the backplane rate.
Four backplane masters enter on the west edge and four targets leave on the east edge.
Each master port has a front end with a posted-write buffer (PWB) and a delayed-transaction table (DTT).
A 4x4 request crossbar carries requests east and a 4x4 completion crossbar carries completions west.
Each target has a retry arbiter, a timeout monitor and a back end.
A 32-bit AHB-Lite slave on the fabric clock holds the configuration and the error capture.
What is seen at the pins and registers is defined in the Cerium-XBAR interface specification, which is the reference for the testbench.

The block is hardened as one flat level, ``cerium_xbar``.
It holds about 77,000 standard cells (section 5) and eight SRAM macros, which route flat, and the four master lanes are placed by script, so no partition is hardened.
The same RTL tree with the sky130 kit wrapper is synthesized as the reference level ``cerium_xbar_sky130``, which is never placed.
The kit is chosen by the file list of each level's design description.

The RTL is SystemVerilog, one module per file.
Memories, clock gates and synchronizers are reached only through wrappers, one set per kit.
The top-level parameter ``DTT_ENTRIES`` sets the number of DTT entries of each master.


2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, and both come from pins.
No clock is generated, divided or multiplexed inside the block.
The clocks of the functional mode are listed below.

==============  ==========  ========  ==================  =================
Clock           Frequency   Period    Setup uncertainty   Hold uncertainty
==============  ==========  ========  ==================  =================
``clk_core``    133.33 MHz  7.5 ns    0.25 ns             0.05 ns
``clk_fabric``  50 MHz      20 ns     0.6 ns              0.05 ns
==============  ==========  ========  ==================  =================

The two clocks are asynchronous to each other.
Every RTL unit runs on ``clk_core`` except the AHB-Lite slave, its register file and the fabric ends of the two clock-domain handshakes.

2.2 Backplane phase
-------------------

The backplane clock is half of ``clk_core`` and is not a clock of this block.
Its phase arrives on ``bp_phase``.
A phase register in the control unit (``cx_phase``) follows the pin during the core reset and toggles by itself afterwards.
Its output ``bp_edge`` is high in every core cycle that ends on a backplane edge.
Each front end, back end and retry arbiter and the completion crossbar has its own copy of the phase register, which takes the same next value in every cycle (the sampled pin until the lock, its own inverse after it).
Every copy therefore equals the phase register from the first edge inside the core reset, and an assertion checks it.
The copies drive the port registers and the SRAM slots of their units, so that no single register drives the phase across the die.
A local register is used instead of the pin, so that a faulty ``bp_phase`` can never make one core edge both a read and a write slot of an SRAM.
The lock and the check against the pin are defined in the interface specification, section 7.3.

Link data and valid move on backplane edges, and ready is driven and sampled on the middle edges, so every handshake is decided one core cycle before the edge at which it completes.
The neighbours see the same link timing as on sky130.
Port paths are timed in one core cycle without a multicycle exception.
This is exact for ready and 7.5 ns tighter than needed for data and valid.

2.3 Resets
----------

The two resets are asynchronous and active low.
Each is released through a two-stage synchronizer (``cx_reset_sync``) in its own domain, and each is also synchronized into the other domain.
There the copy, which a reset synchronizer asserts at once, passes two more stages, so the other domain sees both the assertion and the release only at its own clock edges.
Each end of the two clock-domain handshakes is reset asynchronously by its own domain's reset, and it is cleared synchronously by the other reset for as long as its domain sees that reset.
A cleared receiver takes nothing and drops its acknowledge, and a cleared sender drops its request and launches nothing.
Each receiver's request synchronizer resets low, and the sender's request falls with either reset, so the first request that a receiver sees high after a reset is a new event and a reset of one domain creates no false event in the other.

A receiver may still take a request raised before a reset of its sender, for up to two of its own cycles after the assertion, so the send register must hold its message through that time.
The configuration sender therefore launches nothing before the first fabric edge after its reset, and the core raises no error before the ports open, which takes a configuration transfer after every core reset.

The core side leaves the clear of a fabric reset four core edges after ``rst_fabric_n`` rises, up to 17.5 ns before the fabric receiver leaves its reset.
An error request raised in that time is taken as soon as the receiver leaves reset, because the receiver does not wait for a low request first.
A receiver that waited for a low request would never see one, since the sender holds the request until it is acknowledged.
Errors that arrive while the core still sees the fabric reset are dropped.

``rst_core_n`` clears the core datapath, the PWBs, the DTTs, the arbiters and the monitors.
Every target tag starts retired, and every target is owed a closing beat.
The AHB registers and the error capture keep their values, and the slave sends the whole configuration again when the core leaves reset.
``rst_fabric_n`` clears the AHB registers and the error capture, and the core keeps its shadow copy of the configuration until the reset values arrive.
The address-phase registers of the AHB slave are left out of the reset, so that an address phase in the first cycle after the release is kept and carried out once ``ahb_hreadyout`` rises.
The behaviour at the ports is defined in the interface specification, section 7.

2.4 Clock-domain crossings
--------------------------

Two four-phase handshakes cross between the domains.
The configuration handshake carries the whole register set from the fabric side to the core, whenever the registers have changed, no transfer is in flight and the core is out of reset.
The error handshake carries one error record, with a flag for errors that could not be sent, from the core to the fabric side.
The data of both is held stable from before the request rises until the acknowledge returns, and only the request and acknowledge pass through synchronizers.
AHB transfers never wait on the core.
Two status levels (phase error and ports open) cross into the fabric domain through plain synchronizers.

The paths from the held data registers to their destination registers are bounded by a maximum data-path delay of one destination period.
The reason is that the data is stable for at least two destination cycles before it is taken.

2.5 Modes and scan
------------------

The sign-off modes are ``func`` and ``shift``.
The pin settings are given below.

=========  ==============  ================  =============  =============
Mode       ``clk_core``    ``clk_fabric``    ``scan_en``    ``test_mode``
=========  ==============  ================  =============  =============
func       133.33 MHz      50 MHz            0              0
shift      25 MHz (40 ns)  25 MHz (40 ns)    1              1
=========  ==============  ================  =============  =============

``test_mode`` bypasses the reset synchronizers and holds the test enable of every clock gate, so that scan controls every flip-flop.
Full scan uses 16 chains.
Chains 0 to 14 are on ``clk_core`` and chain 15 is on ``clk_fabric``, so no chain crosses a domain and no lockup latch is needed.
With the planning estimate of 13,250 flip-flops (section 5) and about 500 of them in the fabric domain, the core chains hold about 850 flip-flops each.
As built on commit e702ebb (16,068 flip-flops), the chains are stitched by placed location after global placement.
Chains 0 to 14 hold 1,037 to 1,049 flip-flops each and chain 15 holds 383.
Each chain ends on a flip-flop with a reset, so that its ``scan_out`` is known after reset in the functional mode, and none ends on a synchronizer's first stage.


3. Units
========

3.1 Unit list
-------------

The units and their modules are listed below.

=========================  =========  ==========================  ==============================================================
Unit                       Instances  Module                      Contents
=========================  =========  ==========================  ==============================================================
Master front end           4          ``cx_master_front``         west port registers, PWB control, DTT, ordering check,
                                                                  completion path
Input link buffer          8          ``cx_link_buffer``          two-entry buffer on each master request and target
                                                                  completion link
Posted-write buffer        4          ``cx_posted_buffer``        one 256x64 macro, 16 burst slots of 16 beats, descriptors and
                                                                  first and last byte enables in flip-flops
Delayed-transaction table  4          ``cx_delayed_table``        ``DTT_ENTRIES`` entries with address, command, byte enables,
                                                                  tag, PWB pointer, target tag and state
Completion buffer          4          ``cx_completion_buffer``    one 256x64 macro, a 16-word region for each DTT entry
Request crossbar           1          ``cx_request_crossbar``     a 4:1 multiplexer for each target
Completion crossbar        1          ``cx_completion_crossbar``  a 4:1 multiplexer and register for each master, with a
                                                                  round-robin arbiter on registered tag lookups
Retry arbiter              4          ``cx_retry_arbiter``        priority levels, fairness timers, burst cap
Target back end            4          ``cx_target_back``          east port registers, tag table (``cx_tag_table``), timeout
                                                                  monitor (``cx_timeout_monitor``)
Control                    1          ``cx_control``              phase register, AHB-Lite slave and register file,
                                                                  configuration and error handshakes, reset synchronizers
=========================  =========  ==========================  ==============================================================

A request beat crosses the request crossbar with 120 bits (the link fields, the delayed flag, the master number and the 4-bit entry index).
A completion beat crosses the completion crossbar with 74 bits (valid, entry index, status, data and last).
The master number and the entry index travel with each beat, because with more than 8 entries the 3-bit tag cannot name an entry.

3.2 Posted writes
-----------------

A master's write burst takes the next free PWB slot.
Its beats are written into the slot's 16 words, and its address, command, tag, length and first and last byte enables are kept in flip-flops.
The PWB sends bursts in arrival order and requests the arbiter once the first beat is written, so a burst streams through while its master is still sending it.
The grant is released when the last beat is read from the PWB, and the crossbar select travels with each beat.
The front end holds its beat's target decoded and shows its dispatch register to the targets one cycle before the beat, so each back end holds the beat's master, entry and kind in its own registers.
The next burst's first beat is therefore read in the very next read slot, and a sustained stream has no idle backplane cycle between bursts.
A burst to another target may be granted and read early, but its first beat is presented only after the previous burst's last beat has been taken.

3.3 Delayed transactions and ordering
-------------------------------------

A delayed request that matches no DTT entry takes a free entry and is answered with RETRY.
The entry records the 5-bit PWB tail pointer (slot index and wrap bit) at allocation.
A sticky writes-done bit is set once the PWB's pointer of taken bursts reaches the recorded one, and the entry may request arbitration only with that bit set.
The wrap bit tells a full PWB from an empty one, and the sticky bit keeps an entry that its target retried from waiting on later writes.
This check is the whole ordering logic, and it compares a pointer, not each posted write of the master.
The distance from the pointer of taken bursts to the tail reaches 17 (16 queued bursts and one read but not yet taken), which the 5-bit pointer holds.

The entry keeps its target tag from its first grant until an OK or ERROR completion or a timeout, so a target that answers RETRY sees the same tag on every repeat.
Each target keeps at least one tag for each master, so that the retried requests of one master cannot hold all eight tags and lock the other masters out.
The front end raises a delayed request only while its entry holds a tag at that target or the target shows a tag available to that master, and it withdraws a request not yet granted when the target shows none.
A request without a tag therefore never blocks the request register while the entry that holds the tag waits behind it.
The back end gives each new delayed request the lowest free tag and records its master and entry, and completions are routed back by that tag.
The arbiter reads tag availability from a registered copy that is cleared for the cycle after a tag is given out or retired.
A released grant reaches the arbiter at the earliest two core cycles after the grant, which an assertion in the arbiter checks, so no decision sees availability from before the tag taken by the grant ahead of it.

The posted bursts and the delayed requests of one master take turns for the request register, and the delayed entries that may be sent are taken in round-robin order.
A master holds at most one grant at a time.

3.4 Arbitration
---------------

Each retry arbiter follows the arbiter of *MPC8313E Bus Arbitration and Monitoring*, section 2.2.
It has four priority levels with round robin inside a level, one slot in each round reserved for the levels below, repeat grants up to a cap on consecutive bursts from one master, and a reduced form of parking on the last master (below).
A fairness timer for each master forces that master's grant when it expires.
Expired masters are served in round-robin order, so a master is granted within k + 1 decisions when k other requesting masters ahead of it in that order have also expired.
A timer restarts while its master holds the grant, so the master released at a decision never arrives there expired, and its own timer cannot repeat it past a higher level or the cap.
The timer of the master picked at a decision is cleared by its grant in the next cycle, not by the pick, which keeps the whole decision out of the timers' logic.
No decision falls in that cycle, because a grant is never released in the cycle after it starts (the assertion ``no_release_after_grant``), so the grants are the same as with a timer cleared by the pick.

The repeat grant follows the reference's repeat request mode (section 2.2, item 3) and its repeat count (section 3.1).
A master whose grant is released and that requests again at the same target is granted again ahead of the round, until it has had ``BURST_CAP`` consecutive grants there.
In the reference a repeating master passes every other request until its count runs out.
Here a repeat gives way to a waiting master of a higher level and to an expired fairness timer, because a stream at a low level must not hold back a higher level, and the fairness limit must bound every wait.
A cap of 0 turns repeats off, and the count of consecutive grants includes grants made while no other master requested, so a master that has streamed alone gives way at the first decision at which another master requests.

Requests and arbiter state are registered, and the grant is registered one core cycle later (registered requests to registered grant in one cycle).
The repeat decision is formed from the same registered requests, grant, release and levels as the rounds, and it selects the last master ahead of the round-robin pick, which adds one multiplexer level to that path.
Only a round decision loads a round, from the requests before the cap is applied, so a master left out by the cap keeps its turn in the new round.
Every grant, forced and repeat grants included, clears the granted master from the round of its level and clears the pending slot of each level above it.
Without that, a master of a lower level given a grant by the cap or by its timer would take the slot as well, and get two grants in a row while a higher level waited.

The grant register is cleared when the transaction is released, and the round-robin pointer stays on the last master, which is how the arbiter parks.
This falls short of the reference and of the required parking on the last master, because the parked master holds no grant and parking only sets where round-robin order starts.
A held grant would save no latency for a posted burst, because the PWB arms a read only at the middle edge after the write, so the first read comes at E4 of section 4.2 whether or not a grant is held.
It would save one backplane cycle for a delayed request raised at a middle edge.
A held grant also needs the master front end to use a grant that it has not requested, and the arbiter to take it back at another master's request, which is a change to the front end as well as the arbiter and has not been made.
The exact rules and the outcome where requests meet are given in the interface specification, section 4.8.

3.5 Timeout monitors
--------------------

Each target has one monitor with separate counts for the request link, the wait for a tag and the oldest outstanding tag, and it times each delayed request that holds a tag from the first time the target took it.
Limits are compared with greater-or-equal, so a lowered limit takes effect at once.
A timeout ends the transaction with an error and captures the first error for software.

A burst stall is counted only once the burst's first beat has reached the port.
A burst that the front end holds back for write ordering, while a slow target takes the previous burst, is therefore never counted at its own target.
A delayed request is timed across RETRY answers, so a target that retries it without end ends it with ERROR, and its tag is freed.
An entry that the monitor has ended is not granted again before its front end has taken the ERROR.
A tag whose request the target took stays retired until its late completion, or for one to two timeout periods, because the retired tags of a target share one timer and each has an aged bit.

A posted burst that the target had partly taken leaves a closing beat owed, with ``last`` high and no byte enables.
The owed beat goes out ahead of the next transaction granted at that target and stays owed until the target takes it.
Its timeout ends that transaction as a request stall, so a stopped target cannot hold back the posted writes behind it for ever.
After a core reset every target is owed a closing beat, and every tag is retired for two periods of the target's limit in force, counted from the opening of the ports.
A request's wait for a tag is not counted while all unavailable tags are ones retired at the reset.
The counted waits and their endings are given in the interface specification, section 5.


4. Pipeline and memories
========================

4.1 SRAM slots
--------------

Each front end has two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros, one for the PWB and one for the completion buffer.
The memory wrapper ``cx_sram_256x64`` gives each macro a write slot and a read slot in every backplane cycle.
The macro writes on the middle edge and reads on the backplane edge, and its output is taken into a 64-bit read data register on the middle edge that follows.
Each buffer thus takes one beat in and gives one beat out per backplane cycle with a single-port macro.
The bit mask is tied high, ``A_DLY`` is tied to 1 and the BIST port is tied off.

4.2 Posted write pipeline
-------------------------

The uncontended posted write reaches the east port in six core cycles.
Its pipeline is given below, with E0, E2, E4 and E6 on backplane edges and E1, E3 and E5 on middle edges.

=====  =========  ==================================================================
Edge   Kind       Posted write, west to east
=====  =========  ==================================================================
E0     backplane  the west input buffer takes the first beat
E1     middle     PWB write (write slot), arbiter request register loads
E2     backplane  grant register loads
E3     middle     (waiting for the read slot)
E4     backplane  PWB read (read slot)
E5     middle     read data register and beat header register load, next to the macro
E6     backplane  east output register loads, and the target sees valid
=====  =========  ==================================================================

The same six cycles hold for a burst that follows another burst of the same master to the same target, because the grant moves at the last PWB read.

4.3 Completion pipeline
-----------------------

A completion for a repeat that the front end is already holding reaches the west port in six core cycles.
Its pipeline is given below.

=====  =========  ==================================================================
Edge   Kind       Completion to a held repeat, east to west
=====  =========  ==================================================================
E0     backplane  the east input buffer takes the first completion beat
E1     middle     registered tag lookup (master and entry)
E2     backplane  completion crossbar register at the master loads
E3     middle     completion buffer write (write slot), entry marked ready
E4     backplane  completion buffer read (read slot)
E5     middle     read data register loads
E6     backplane  west output register loads, and the master sees valid
=====  =========  ==================================================================

Both pipelines pass through an SRAM write, the slot alternation and the registered read.

4.4 Latency
-----------

The latencies of the uncontended cases are given below, in core cycles.
The bound of 9 core cycles is set in the interface specification, section 1.2.

==============================================  ======  =================================================
Case                                            Cycles  Reason
==============================================  ======  =================================================
posted write, first burst                       6       pipeline of section 4.2
posted write right after a burst of the         6       the grant moves at the last PWB read
same master to the same target
posted write right after a burst of the         8       the first beat waits in the beat register until
same master to another target                           the previous burst's last beat has been taken
completion to a held repeat                     6       pipeline of section 4.3
==============================================  ======  =================================================

After a switch of target the second burst is granted and read early, and only its presentation waits, so the wait adds one backplane cycle.
The bound leaves one core cycle after a switch of target and three in the other cases.

4.5 Macros and read timing
--------------------------

The macro measures 784.48 um by 118.78 um (93,181 um2), and the eight macros cover 745,444 um2.
Its read access is 5.22 ns at the expected output load in the kit's slow-corner Liberty model (1.08 V, 125 C).
The budget of the read path from the read edge to the read data register, with 5% OCV on the late path, is given below.

========================================  ===========
Item                                      Time
========================================  ===========
core period                               7.50 ns
setup uncertainty                         -0.25 ns
read access with 5% OCV (5.22 x 1.05)     -5.48 ns
left for the register's setup and wire    1.77 ns
========================================  ===========

The 64 read data registers of each macro are therefore placed directly under its output pins.
If the path cannot close, the fallback is a read over two core cycles.
That needs a testbench assertion that the macro output holds through the following write slot, and a multicycle constraint with that reason.

The PWB uses all 256 words (16 slots of 16 beats).
The completion buffer keeps a 16-word region for each DTT entry, so 8 entries use 128 words and 12 entries use 192.
The macro inputs change in every core cycle and its hold times reach 1.4 ns, so about 600 hold buffers are expected on them.

4.6 Kit wrappers
----------------

The cells behind each wrapper are listed below.

======================  ======================================  ==============================================
Wrapper                 IHP SG13G2                              sky130 reference
======================  ======================================  ==============================================
``cx_sram_256x64``      ``RM_IHPSG13_1P_256x64_c2_bm_bist``     two ``sky130_sram_1kbyte_1rw1r_32x256_8``
                                                                (low and high word, port 0 writes, port 1 reads)
``cx_clock_gate``       ``sg13g2_slgcp_1``                      ``sky130_fd_sc_hd__sdlclkp_1``
``cx_sync``             two flip-flops                          two flip-flops
======================  ======================================  ==============================================

The sky130 wrapper keeps the same slot timing at its boundary, so both builds give the same transaction log.
No clock mux is needed, because both clocks come from pins in every mode.


5. Size
=======

The figures of this section are the planning estimate, made before the RTL.
The first synthesis replaces them, and for its cell and flip-flop counts see the run table in runs/.
The estimate is given below.

=========================================  ===========  ==========
Part                                       Flip-flops   Instances
=========================================  ===========  ==========
Four master front ends (8 DTT entries)     10,400       23,000
Eight two-entry input buffers              900          1,000
Four target back ends and arbiters         1,450        4,000
Crossbars                                  0            2,000
Control slave and handshakes               500          1,000
Total                                      13,250       31,000
=========================================  ===========  ==========

``DTT_ENTRIES`` moves the count most.
It was planned at 8 and is set between 4 and 12 from the count of the first synthesis, to come nearest 31,000 cells.
It sets how many delayed reads each master keeps in flight, not the beat rate.
The cell ceiling in the sign-off limits is 62,000, twice the estimate, because synthesis settings alone move the count by about half.

The synthesis runs that decided the setting are listed below (run table in runs/, synthesis rows).
Each front end mapped to about 620 cells for every DTT entry, so no setting in the accepted range reaches 31,000, and ``DTT_ENTRIES`` is set to 4, the nearest.

=====  =============  ===========  ================  ==========  ===========================================
Run    DTT entries    Cells        of them buffers   Flip-flops  Note
=====  =============  ===========  ================  ==========  ===========================================
s01    8              159,795      84,714            17,023      first full synthesis, ABC buffering on
s02    4              65,830       25                14,675      ABC buffering off
s03    4              76,732       25                16,039      with the RETRY lifetime counters (run p07)
=====  =============  ===========  ================  ==========  ===========================================

The front ends hold most of the difference from the estimate.
At 4 entries each front end maps to about 9,900 cells and 2,400 flip-flops, against 5,750 instances in the estimate, because the entry payloads, the burst descriptors and their selection multiplexers are wider than planned.
The per-tag request records and RETRY lifetime counters add about 4,000 flip-flops on the target side.


6. Floorplan
============

6.1 Outline
-----------

Utilization is the standard-cell area of the synthesized netlist before scan plus the macro area, over the core area, as the flow's floorplan step counts it.
The derivation of the outline from the planning estimate is given below.

==============================================================  ================
Item                                                            Value
==============================================================  ================
flip-flops, 13,250 at 49 um2                                    649,250 um2
other cells, 17,750 at 11 um2                                   195,250 um2
standard cells before scan (rounded)                            860,000 um2
macros, 8 x 93,181 um2                                          745,444 um2
core area at 46% ((860,000 + 745,444) / 0.46)                   3.49 mm2
outline, twice as wide as tall                                  2,640 x 1,320 um
scan flip-flops (63.5 um2) add                                  about 190,000 um2
expected utilization at placement                               about 52%
expected utilization after clock tree and repair                about 57%
==============================================================  ================

The outline was fixed at RTL freeze (commit e702ebb) from the synthesized netlist, as the table below gives it.
The floorplan takes the core size as set, and the project's floorplan check holds its utilization to 46% and its sides to 2:1.

==============================================================  ================
Item                                                            Value
==============================================================  ================
standard cells before scan, synthesized netlist of e702ebb      1,409,493 um2
macros                                                          745,444 um2
core, 6,377 sites by 405 rows                                   3,060.96 x 1,530.90 um
core area                                                       4.686 mm2
die, with a 10 um margin on each side                           3,081.12 x 1,553.58 um
die area                                                        4.787 mm2
utilization of the core before scan                             46.0%
utilization with scan flip-flops                                51.0%
==============================================================  ================

The netlist is 1.6 times the planning estimate's cell area, so the core is 1.34 times the planned 3.49 mm2.

The planned 52% after placement and 57% after the clock tree were estimates.
The figures measured by stage in run r10 (the release run, ``make signoff`` from a clean checkout) are given below with their cause.
The project's utilization check holds the starting figure to 46% and the sides to 2:1, and reports the later stages against the figures of run r4, rounded, as the expected values.

==============================  ========  ==============================================================
Stage                           Measured  Cause of the step
==============================  ========  ==============================================================
floorplan, before scan          46.0%     synthesized cells and macros
floorplan, with scan            51.0%     scan flip-flops (+5.0 points)
placement                       55.4%     port buffers, electrical and setup repair (+4.4 points)
clock tree                      61.1%     clock buffers, hold buffers and repair (+5.7 points)
routed                          61.5%     global-route repair and antenna cells (+0.4 points)
after the ECO stage             61.6%     ECO repair (+0.1 points)
==============================  ========  ==============================================================

6.2 Lanes
---------

The core is cut into four horizontal lanes, one for each master, in port order from the north.
Each lane is a quarter of the core height, 1,530.90 / 4 = 382.7 um (330 um at the planned core height of 1,320 um).
Each lane holds its master's two macros at its west end, 150 um from the west core edge.
The PWB macro is at the top of the lane in R0 with its pins facing south.
The completion buffer is below it in MX with its pins facing north.
The two pin edges face a common channel of 100 um, which holds the read data registers and the SRAM control.
The plan gave about 80 um, and at that width global routing overflowed on Metal3 at both ends of a channel, where every signal of its two macros leaves on the horizontal layers (run records 11 and 12).
The macros of neighbouring lanes stand back to back 10 um apart, because those edges have no pins.

The stack of one lane, from north to south, is given below.

====================================  ===========
Item                                  Height
====================================  ===========
half of the gap to the lane above     5.00 um
PWB macro (R0)                        118.78 um
channel                               100.00 um
completion buffer macro (MX)          118.78 um
half of the gap to the lane below     5.00 um
total                                 347.56 um
====================================  ===========

The stack of four lanes is centred in the core, and the rows left above and below it hold logic.
The floorplan script sets these halos itself, because the platform's 40 um halo would leave no rows in the channel.

6.3 West to east
----------------

Request data crosses the die from west to east inside its lane and turns north or south only in the crossbar column, where no macro blocks Metal1 to Metal4.
No critical path crosses a macro.
The regions from west to east are given below, as planning estimates.

========================  ===================  ============================================================
Region                    x (um)               Contents
========================  ===================  ============================================================
port strip                0 to 150             west port registers and input buffers of the lane
macros and channel        150 to 934           the two macros, read data registers, SRAM control
front end logic           934 to 1,990         PWB control, DTT, ordering check, completion path
crossbar column           1,990 to 2,390       both crossbars, four arbiters, control slave at the north
back ends                 2,390 to 2,640       target back ends in port order, east port registers
========================  ===================  ============================================================

The crossbar column width follows from its vertical wires.
At the cut between lanes 1 and 2, two lanes send request beats south and two send them north, and the same holds for completions.
This gives 2 x 2 x 120 + 2 x 2 x 74 = 776 vertical wires.
The vertical layers Metal2 and Metal4 have a pitch of 0.48 um, or 4.2 tracks per um together.
At half of the tracks usable, the wires need about 370 um, and the column is planned at 400 um.

The back end strip holds the back ends and the four target completion buffers.
With the arbiters, which the planning estimate counts with the back ends, these come to about 150,000 um2 of cells after scan, or about 45% of the strip's 250 x 1,320 um.
The front end region of each lane is about 1,056 x 330 um and holds about 200,000 um2 of cells after scan, or about 57%.
The control slave sits at the north end of the crossbar column, under the AHB pins.

As built, the flow places some registers by query before global placement, and the placer places the rest.
The registers that take or drive the east and north ports and ``bp_phase`` are placed on the free sites nearest their pins.
The gate and register that take each SRAM data output are placed in the channel under the output pin.
The west port registers are left to the placer, which in run r6 put 911 of 1,348 within 200 um of the west edge, 253 in the macro region and 184 east of it.
Held at their pins as well, they and the SRAM input drivers overflowed global routing over the macros (runs p12 and p14 in the run records).
The SRAM channels are open to other logic.

6.4 Pins
--------

Every backplane link has 114 pins, so each lane has 228 pins on the west edge and each target 228 pins on the east edge.
They spread over the lane's own 330 um, a pitch of 1.45 um, which is about three and a half Metal3 tracks (0.42 um).
The pin counts by edge are given below.

=======  =====  ==============================================================
Edge     Pins   Contents
=======  =====  ==============================================================
west     912    master request and completion links, port 0 northmost
east     912    target request and completion links, port 0 northmost
north    89     AHB-Lite slave (87), ``clk_fabric``, ``rst_fabric_n``
south    37     ``clk_core``, ``rst_core_n``, ``bp_phase``, scan (34)
total    1,950
=======  =====  ==============================================================

6.5 Power grid and routing
--------------------------

The grid uses Metal1 rails along the rows, Metal5 straps and TopMetal1 straps.
TopMetal1 straps run north to south over the whole core and are the block's supply pins.
Metal5 straps cross each macro's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``).
``VDD!`` covers only the 39 um band next to the macro's pin edge, so the grid script places straps in that band as well as over ``VDDARRAY!``.
Static IR drop is at most 3% of each rail.
Signals route on Metal1 to Metal5, and TopMetal2 is left to the chip.

6.6 Clock trees
---------------

``clk_core`` enters on the south edge and ``clk_fabric`` on the north edge, and the tree builder of the flow builds both trees from the placed database.
Leaf clusters hold at most 8 sinks within 100 um, because the kit's fanout limit of 8 holds on clock nets too.
Buffers (``sg13g2_buf_4``, ``_8`` and ``_16``, with an ``sg13g2_buf_16`` root) stand at most 150 um apart, and the tree is sized for Metal5 wires.
Every clock gate from synthesis drives a subtree of its own, and the gate is a sink of the tree above it, so its registers arrive earlier than the ungated registers around them.

The builder splits the sinks of each branch into two equal halves at every level.
Where the macros leave one half of a region nearly empty, it fills that half with sinks from across the macros, and on the placement of run r7 it hung 188 leaf buffers more than 300 um from their branch, some 1.2 mm away.
The clock tree stage therefore repairs the tree after it is built (run record 24).
Each leaf buffer more than 200 um from its branch moves to the nearest buffer of the same tree and depth that drives fewer than 8 loads and whose arrival is at most 0.1 ns later than its own branch's.
Every sink still more than 400 um from its driver then gets an ``sg13g2_buf_16`` beside it, shared by up to 8 sinks within 100 um.
The buffers on the way to an SRAM clock pin are left as built, because the builder balances the macros against the registers.

Two more steps of the flow deal with the spread that remains.
Hold repair after the tree and at global route delays only pins whose setup slack can pay for it, so that hold cells do not take setup slack from paths whose capture register sits behind a later branch.
The ECO stage then moves the clock of registers that still miss setup, if every register on their clock leaf net has time to spare on its launch paths (useful skew, section 7.3).
It also splits a leaf net whose clock pin slew passes 0.16 ns at the slow corner, by moving the sinks more than 200 um from the driver behind a new ``sg13g2_buf_16`` beside it, since the sign-off limit of 150 ps at typical reads about 1.3 times higher at slow.
Port registers are left out of that, because the port budgets count from their mean arrival.

A tree designed from the floorplan, with equal trunks to the lanes, the crossbar column and the back-end strip, cut the mean insertion delay from 2.98 to 2.36 ns on the placement of run r4 but left its gated subtrees late (run record 20), so it is not used.

The tree of the release run (run r10) is described below from the project's clock report on its final database, at the slow corner with wires estimated from placement.
The insertion delay by group of sinks is given below, in ns.

==============  ===================  ======  ======  ======  ======  ======
Clock           Group                Pins    Min     Mean    Max     Spread
==============  ===================  ======  ======  ======  ======  ======
``clk_core``    west port registers  1,356   2.776   3.164   3.359   0.584
``clk_core``    east port registers  1,044   2.946   2.971   3.024   0.079
``clk_core``    SRAMs                8       2.934   2.983   3.018   0.085
``clk_core``    lane 0               3,239   2.776   2.970   3.336   0.561
``clk_core``    lane 1               2,647   2.798   3.006   3.356   0.559
``clk_core``    lane 2               2,857   2.841   2.991   3.359   0.519
``clk_core``    lane 3               3,268   2.806   3.004   3.284   0.477
``clk_core``    crossbar column      1,864   2.794   2.950   3.239   0.445
``clk_core``    back-end strip       1,810   2.798   2.969   3.167   0.369
``clk_core``    all registers        15,685  2.776   2.984   3.359   0.584
``clk_fabric``  AHB port registers   236     1.244   1.304   1.461   0.217
``clk_fabric``  all registers        383     1.244   1.327   1.461   0.217
==============  ===================  ======  ======  ======  ======  ======

The SRAM clocks arrive 0.051 ns before to 0.034 ns after the register mean, within the report's window of 0.15 ns, which is under a tenth of the read path's margin (section 4.5).
Before the leaf repair (run r7) the west port registers spread over 0.88 ns and all registers over 0.90 ns, against 0.58 ns for both in r10.
The sign-off holds every port register within 0.5 ns of the mean of its clock's port registers, and in the sign-off run of r10 the farthest was 0.340 ns away at the slow corner (r7: 0.718 ns).
In r10 one register clock pin behind the gated header clock of front end 3's completion buffer saw 164 ps of slew at the typical corner against 150 ps, because the leaf repair hung two of its new buffers on that pin's leaf net, about 520 um from its driver (run record 25).
The ECO stage now splits such a net, and in run r13 every clock pin met the slew limit and every port register lay within the 0.5 ns bound.
Run r12, on another placement, missed that bound by 0.136 ns on 136 port registers of front end 0's request buffer, so the bound is not held by construction (run record 29).
The clock cells and the hold cells of the release run by region are given below.

============  ============  ==========  =============  ==========  =============
Region        Buffers       Inverters   Area (um2)     Hold cells  Area (um2)
============  ============  ==========  =============  ==========  =============
lane 0        1,019         145         46,980         725         11,839
lane 1        861           152         39,899         705         11,512
lane 2        861           152         39,853         821         13,407
lane 3        937           166         43,433         934         15,250
crossbar      576           85          26,430         270         4,409
back end      403           68          18,650         202         3,299
total         4,657         768         215,246        3,657       59,716
============  ============  ==========  =============  ==========  =============

The buffers and inverters are the cells of the clock nets, and the hold cells are the delay cells that hold repair inserted.


7. Timing budgets
=================

7.1 Corners
-----------

Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, in every mode, with extracted parasitics and 5% OCV.
The macro's slow-corner model comes from the kit, so its read access is not an estimate.

7.2 Port budgets
----------------

Port budgets are taken from the mean clock arrival at the port registers.
Every backplane input goes straight into a register and every output comes from one.
AHB outputs come from registers, and the address-phase inputs may pass through decode logic into them.
The budgets and the time left inside the block are given below.

======================  ==========  ================  ==============  =========================
Ports                   Clock       Input and output  Uncertainty     Left inside the block
                                    delay
======================  ==========  ================  ==============  =========================
west (``mst*``)         clk_core    3.0 ns            0.25 ns         4.25 ns of 7.5 ns
east (``tgt*``)         clk_core    3.4 ns            0.25 ns         3.85 ns of 7.5 ns
north (``ahb_*``)       clk_fabric  10 ns             0.6 ns          9.4 ns of 20 ns
======================  ==========  ================  ==============  =========================

The west front ends of the neighbours abut the block.
The east back ends sit across the pad-side routing, and the management fabric is across the die.
Minimum delays are 0 ns.
No combinational path crosses the block.

7.3 Critical paths
------------------

The read path of the macros is budgeted in section 4.5.
The request crossbar is 120 bits wide per port and spans the full height over eight macro strips that block Metal1 to Metal4, so its paths are kept inside the crossbar column and may climb to Metal5.
The completion arbiter works on registered tag lookups, so the lookup and the arbitration take a cycle each.
The arbiter grants from registered requests in one cycle.

As built, the longest paths after routing start at the west port registers of the input links (``head`` and ``head_pointer``) and run through the front end's request decode into registers such as ``after_request_held``, or from ``mst*_req_valid`` into every ``head`` and ``spare_data`` register bit.
In run r13 (``make signoff`` from a clean checkout) they miss setup by up to 0.257 ns on 39 endpoints at the slow corner.
The clocks of the worst path's two registers arrive within 0.04 ns of each other, and the path loses 0.34 ns to the 5% early and late derates on the part of their 3 ns of insertion delay that the two clocks do not share (run record 30).
In run r14 three paths miss, by up to 0.131 ns, from ``u_front_3.tail[4]`` through a hold delay cell of 0.65 ns into the west port registers of lane 3.
In run r15 (``make signoff`` from a clean checkout) every path meets setup, the worst by 0.071 ns at the slow corner from ``u_front_3.head_pointer[0]`` into ``u_front_3.head[81]`` (run record 31).
The error record is loaded through a data enable and not a clock gate, because a gate's enable must arrive a clock tree level ahead of the registers it gates and the error capture's enable is among the latest signals of a back end.
In run r10 that enable was the worst path, at -0.224 ns (run record 28).
Before the ECO stage the arbiters' decision paths (a front end's request entry into ``grant``, ``round_mask``, ``slot_pending`` and ``cap_count``, about 30 levels of logic) were the worst at global route, and run record 26 shortens them.
The error record and the fairness timers launch paths with 1 to 5 ns to spare, so the ECO stage gives them useful skew.
The ECO stage's own timing estimates the nets that it changes and misses their routes' detours, so in r13 both rounds ended setup repair at zero and measured -0.25 ns once routed and extracted.
Setup repair, useful skew and the clock gate step therefore aim for 0.3 ns above zero (``ECO_SETUP_MARGIN``), and hold repair keeps that margin.
Each clock leaf net that feeds a register still within the margin of missing setup after sizing gets up to four ``sg13g2_buf_8`` after its driver, as long as every register on the net keeps the added delay and 0.2 ns more on its own launch paths.
A leaf with port registers takes a buffer only while its latest port register arrives less than 0.2 ns after the port registers' mean at the slow corner (``ECO_PORT_WINDOW``).
Sign-off counts its 0.5 ns from the mean of all the clock's registers instead, which in run r17 came 0.31 ns before the port registers' mean, so this window does not keep a leaf inside the sign-off bound (run record 33).
A clock gate whose enable is within the margin of missing setup gets up to four ``sg13g2_buf_8`` on its own clock pin under the same condition for the registers it gates, none of them a port register.
A hold delay cell on a path that misses setup on the extracted wires becomes a buffer or a shorter delay cell where the hold slack at its output allows it (``ECO_HOLD_SWAP``).
The incremental global route of the first ECO round gives new guides to some clock tree nets that the ECO did not change, 219 of them in trial t8, and destroys their wires.
In run r14 one of these, a tree net of lane 1, went from 1,379 to 2,376 um and its port registers 0.78 ns past their mean (run record 30).
Each such net therefore gets its guides from before the round back, as long as it connects the same pins, and the detailed router routes it within them (run record 31).
The ECO stage runs four rounds, and a round that finds every limit met keeps its database as it is.
The third is there because in trial t6 its delay cell swap met setup where two rounds left -0.131 ns.
The fourth is there because a round can route nets long where it reroutes many of them in a full channel, and in run r17 the third round still left one path at -0.091 ns and one antenna violation (run record 33).
After the rounds, each branch of the register clock tree whose earliest register arrives more than 0.3 ns after the mean of all the clock's registers at the slow corner (``ECO_CLOCK_LATE``) loses the buffers that delay it and split no wire: those that the clock tree stage put among buffers of the tree, and tree buffers more than 100 um outside the box of their driver and loads (``ECO_CLOCK_DETOUR``).
Their loads are connected to the net before them, and the nets are routed again.
In run r17 the branch of lane 0's west port registers and that of the south-west corner arrived up to 0.63 and 0.58 ns after that mean, where sign-off allows a port register 0.5 ns (run record 33).
A last stage then repairs hold, which a branch that now launches earlier can lose, and resizes the buffers of each path within 0.05 ns of missing setup to ``sg13g2_buf_4`` or ``sg13g2_buf_8`` (``ECO_FIX_MARGIN``, ``ECO_FIX_BUFFERS``), and each buffer that drives a net over the slew limit, timed on the extracted wires, and routes their nets again.
The rounds time the nets of the cells they change on placement estimates, and in r17 the fourth round's repair ended at +0.270 ns on them while the routed result read -0.147 ns.

The SRAM inputs have a slew limit of 0.595 ns at the slow corner, against the 1 ns that the constraints set for the cells, and a long route to an input can break it after repair.
The ECO stage buffers such an input beside the macro pin rather than after its driver, and it also takes every SRAM input over 0.45 ns, because routing the nets around it again can push an input that was just under the limit over it.
In run r13 no SRAM input was over its limit at sign-off (run r10: 8 at the slow corner).
A net on a failing path whose driver's slew passes 1 ns on the extracted wires is buffered after its driver too, since sizing judges it on a placement estimate that leaves out the router's detour (run record 29).


8. Throughput
=============

Each target link moves at most one 8-byte beat per backplane cycle.
Four disjoint master and target pairs give a peak of 4 x 8 bytes per 15 ns, or 2,133 MB/s.
The bound of 2,100 MB/s in the interface specification leaves 1.6%, so the workload must keep 98.4% of the backplane cycles busy.
One idle cycle after each 16-beat burst would give 2,133 x 16 / 17 = 2,008 MB/s, so the PWB must start the next burst in the read slot right after the last beat of the previous one (section 3.2).


9. Verification
===============

9.1 Testbench
-------------

The self-checking top-level testbench is written from the interface specification by someone other than the RTL's authors.
It drives the masters, the targets and the AHB-Lite slave, and checks every port against a transaction-level reference model.
It prints a log of every beat of every port, counted in backplane cycles.
The same bench runs on the RTL, on the sky130 reference netlist and on the IHP netlist, and a script compares the logs of the two netlists beat for beat.
The bench prints the figures ``mbytes_per_s``, ``write_latency_cycles`` and ``completion_latency_cycles``, and nothing else prints them.

9.2 Runs
--------

The bench runs and what each covers are listed below.

=================  ===========================================================================================
Run                Coverage
=================  ===========================================================================================
``basic``          posted bursts and every delayed command from each master to each target, AHB setup,
                   first transfers after the initial resets, every posted slot reused by a longer burst
``workload``       four disjoint pairs with sustained 16-beat posted bursts, ``mbytes_per_s``,
                   activity for power
``latency``        uncontended first-beat latency in both directions for every pair, back-to-back bursts to
                   one target and to two targets, ``write_latency_cycles`` and ``completion_latency_cycles``
``ordering``       repeat grants at caps 0, 1, 2 and 4 against the reference model, a short fairness limit
                   at a low level against a high level, a master left out by the cap joining the new round,
                   reads after queued posted writes (up to 16 bursts), reads retried while later writes drain,
                   posted writes passing reads, arbitration levels, reserved slot, burst cap, fairness
                   expiries, several targets completing to one master
``retry``          targets that answer RETRY and match repeats on tag, hold window, discard time,
                   repeats taken inside the discard time while the answer path is busy (behind 16 OK beats,
                   behind another request, completion ready held low), a repeat sent before the answers to
                   the earlier attempts and taken as its entry is freed, with a discard time and hold window
                   of 0, no free DTT entry
``timeout``        every counted wait, closing beats, retired tags and late completions, completion stalls
                   after one and 15 beats, lowered limits, all monitors at once, partial middle byte enables
                   on one and on two beats of a burst, a tag wait whose entry index another master's tag
                   carries, a retried read that holds its tag while no tag is available to its master, burst
                   stalls with the master's next beat from one backplane cycle before the limit to three
                   after it
``reset_core``     core reset in mid-traffic at each point of the backplane cycle, a transfer in the first
                   cycle after the release, late completions after the reset, AHB writes during the reset,
                   a core reset after an odd number of errors
``reset_fabric``   power-up from random starting values with ``ahb_hready`` taken from ``ahb_hreadyout`` and
                   every register read back, fabric reset in mid-traffic and right after a configuration
                   write, an AHB transfer in the first cycle after the release, errors around the release
``phase``          ``bp_phase`` stuck and doubled after the reset, a mismatch in mid-traffic
``ahb``            back-to-back reads and writes of every register, write-one-to-clear, unused offsets,
                   ignored write sizes, the interrupt
``random``         constrained random traffic from every master with random ready and idle cycles and
                   random configuration, against the reference model
=================  ===========================================================================================

9.3 Sign-off
------------

The limits of the IHP level stand in its sign-off limits file.
They hold the clocks by mode, the port budgets in ``func``, the cell ceiling, the IR limit, the routing layers and the three bench figures as goals.
The limits of the sky130 reference hold only its kit and cell ceiling.
The reference is run with ``--only function,logic``, which checks the testbench on its netlist and its structure, so its verdict is SIGNOFF PARTIAL by design.

9.4 Protocol counterexamples and scripts
----------------------------------------

Each counterexample that a protocol model finds becomes a directed case in one of these runs.
The Cerium-XBAR design review lists every finding with the run that covers it, and marks the cases that are not yet in the bench.
Scan shift through every chain, a four-state simulation in which no control output is unknown after reset, and flat timing are covered by the project's own short scripts.

9.5 Mutant miters
-----------------

A mutant that survives the bench and that the sign-off command's own proof does not decide gets a miter in ``tests/formal``.
The miter holds the module and a copy of it that a sed script of ``tests/cases`` mutates at build time, on the same inputs, and asserts every output equal in every cycle.
``make formal`` runs each miter with SymbiYosys outside CI and compares its result with the expected one that its proof file states.
A pass is a proof by k-induction (by PDR for the tag table), a fail is a counterexample from reset on the named assertion, and a timeout or an undecided proof fails the target.

Each solver step is half a core cycle, so that the latch of every clock gate is modelled.
The reset pin is low in the first step and free after it, and it reaches the copies through the block's own reset synchronizer.
The inputs change only at rising clock edges, and ``test_mode`` keeps its first value.
``bp_edge`` is a free input, so the miters use no property of the phase logic.
Registers without a reset start equal in both copies, because the copies stand for one chip, while the mutated ``read_armed`` starts free.
Every SRAM macro is cut out, and its read data is a free input that is the same for the two copies.
That is sound because the macro registers its read data, and the miter asserts that the two macros see the same accesses in every step.
The RTL's own assertions are left out, as in the sign-off command's proof.
Assertions that the two copies hold the same register state make the equality inductive, and they are proven with it.
None of these settings is proven on another module. The input timing holds for every signal that core clock registers drive, and ``test_mode`` is a static pin (section 2.5).

Two further settings apply to the miters of mutant 99 alone.
Its delayed table miter compares ``answer_serve``, ``answer_status`` and ``answer_entry`` only in cycles with ``answer_start`` high, because the completion buffer loads them in those cycles alone.
Its front end miter searches only functional runs with targets that answer OK.
There ``test_mode`` is low, ``bp_edge`` alternates as the locked phase register drives it, the configuration keeps its value from the second cycle on, and every completion status is OK.
It compares only the master link and runs the bmc3 engine of ABC.
These restrictions only narrow the search, so its counterexample is a run of the block, and a pass under them would prove nothing.

The miters and their results in the ``make formal`` runs on commit 04044f4, and on commit 721a85c for ``target_back/closing_load``, are listed below.

===================================  ======  ==================================================  ===================================================
Proof                                Mutant  Compared                                            Result
===================================  ======  ==================================================  ===================================================
``delayed_table/eligible``           0       every output of the delayed table                   counterexample on ``delayed_ready`` at step 5, as
                                                                                                 expected
``delayed_table/front``              0       every output of a master front end, both copies     counterexample on ``fe_request`` at step 21 (bounded
                                             from zeros                                          at 23 steps), as expected
``delayed_table/hit_valid``          99      every output of the delayed table, the answer       counterexample on ``answer_serve`` at step 9, as
                                             fields when ``answer_start`` is high                expected
``delayed_table/hit_valid_front``    99      the master link of a front end in a functional      counterexample on ``mst_cpl_cmd`` at step 45
                                             run, both copies from zeros                         (bounded at 46 steps), as expected
``posted_buffer/read_armed``         94      every output of the posted buffer                   counterexample on ``read_armed`` at step 0, as
                                                                                                 expected
``posted_buffer/front``              94      the posted buffer's outputs as its front end reads  proven equal by k-induction at depth 10 (187 s)
                                             them
``target_back/closing_load``         30      every output of the target back end                 proven equal by k-induction at depth 12 (205 s)
===================================  ======  ==================================================  ===================================================

Mutant 94 leaves ``read_armed`` out of the posted buffer's reset, so it keeps its value from before the reset until the first rising edge with ``bp_edge`` low after the release.
The posted buffer shows that value at its port during the reset and after the release until that edge, which is one or two core cycles once the phase alternates.
The front end reads ``read_armed`` only while its current transaction is a posted burst, and a burst starts only at an edge with ``bp_edge`` low, which loads ``read_armed`` in both copies.
The front end miter proves this with the front end's own logic in place of input assumptions, so the mutant changes nothing that a master front end presents, and no test can catch it.

Mutant 30 leaves the ``~swallow`` term out of ``closing_load`` in the target back end.
``swallow`` and ``take_block`` reset to 0 and load only at backplane edges.
``swallow`` loads ``closing_end``, which needs ``request_timeout``, and ``take_block`` loads ``request_timeout`` at the same edge, so ``swallow`` is never high while ``take_block`` is low.
Because ``closing_load`` already needs ``take_block`` low, the term changes nothing.
The miter asserts that ``swallow`` implies ``take_block`` in the original and proves it in the same run.
Without that assertion the induction step fails, as a run at depth 4 showed.
Its first state can hold ``swallow`` high and ``take_block`` low through any number of steps with ``bp_edge`` low, and at the next backplane edge the mutant loads a closing beat that the original holds back.
The mutant therefore changes no output of the target back end, and no test can catch it.

Mutant 0 makes no entry eligible while any entry is current.
In the delayed table's counterexample the current entry is 8, a value that the front end never drives, and the front end miter shows the same difference with the front end's own values.
When a delayed request's grant is released and another delayed request of the same master is waiting, the front end then raises its next request one core cycle later, after a core cycle with no transaction selected.
A posted burst that becomes ready in that cycle goes ahead of the delayed request, and the round-robin choice among the delayed requests may take an entry that became ready in that cycle.
The interface specification leaves all of this free.
It states no latency or throughput for delayed requests (section 1.2), it leaves the order of the delayed requests of one master free and lets a posted burst pass an earlier delayed request (section 4.7), and it leaves free whether the master requests again at the release when the next transaction is a delayed request (section 4.8).
The mutant therefore stays a survivor that no test written from the specification can catch, and its miters stay with a counterexample as their expected result.

Mutant 99 holds ``entry_valid`` of entry 0 at 1 in the hit vector.
A head whose match was registered in the cycle before then hits entry 0 even when the entry was freed in between.
In the delayed table's counterexample the head carries a finished flag from a handshake that came before entry 0 finished, and the answer path is idle one cycle after a decision.
The front end never gives the table those values there, so the front end miter decides whether the master can see the change.
In its counterexample ``DISCARD_TIME`` and ``HOLD_WINDOW`` are 0.
An interrupt acknowledge is answered RETRY and sent to target 0.
Its first repeat is taken one backplane cycle after it, before any answer, finds the entry without data and is answered RETRY at once.
The master holds the RETRY to the request with its completion ready low, so the RETRY to the repeat waits in the answer path while the target's single OK beat arrives.
The second repeat, also sent before any answer, is taken at the edge at which the master takes the first RETRY, after the discard time.
It reaches the head of the request buffer in the cycle in which the answer path becomes idle and the entry is freed.
The original answers it RETRY and sends the read again.
The mutant answers it from the freed entry, and at step 45 its completion beat is OK with ``last`` low where the original's is RETRY with ``last`` high.
The counterexample ends there.
Read from the RTL, the mutant's answer path then has no beat left to send and stays busy, so the master's completion link stops until a core reset.
Within two backplane cycles of the discard time the interface specification allows either the entry's answer or RETRY with a new send (sections 1.3 and 4.4), but not an answer without ``last``.
The ``retry`` run catches the mutant with its check of a repeat taken as its entry is freed (section 9.2), which repeats this run at master 3.
The master raises its ready one or four backplane cycles after the target's OK beat and releases the second repeat from one backplane cycle before the ready to two after it.
Released with the ready, the second repeat is taken with the first RETRY.
Built against a copy of the RTL with the mutant's sed script, the run fails at the first such point, where that repeat receives an OK beat with ``last`` low and the completion link of master 3 stops.
The sign-off command's mutant check on commit f6cfe67, which draws the mutant in the delayed table of master 3, finds it caught by the ``retry`` run.
The miters keep a counterexample as their expected result.

``make formal-cases`` runs the test cases that each proof file lists, mutations that change the outputs and must fail, and rewrites or other readings of the mutant that must pass.
Its runs on commit 04044f4, and on commit 721a85c for ``target_back/closing_load``, gave the results below, each as expected.

===================================  ============================================  =====================================================
Proof                                Case                                          Result
===================================  ============================================  =====================================================
``delayed_table/eligible``           only the current entry eligible               counterexample on ``delayed_ready`` at step 5
``delayed_table/eligible``           compare written the other way round           proven equal by k-induction at depth 8
``delayed_table/front``              compare written the other way round           no difference up to 23 steps, bounded and not a proof
``delayed_table/hit_valid``          entry 0 hits only when freed                  counterexample on ``answer_serve`` at step 7
``delayed_table/hit_valid``          hit vector with its operands swapped          proven equal by k-induction at depth 12
``delayed_table/hit_valid_front``    hit vector with its operands swapped          no difference up to 46 steps, bounded and not a proof
``posted_buffer/read_armed``         ``read_armed`` reset to 1                     counterexample on ``read_armed`` at step 0
``posted_buffer/read_armed``         ``read_armed`` loads its inverse              counterexample on ``read_armed`` at step 3
``posted_buffer/read_armed``         ``read_armed`` on a flop without reset        counterexample on ``read_armed`` at step 0
``posted_buffer/read_armed``         reset value written as ``'0``                 proven equal by k-induction at depth 4
``posted_buffer/front``              ``read_armed`` loads its inverse              counterexample on ``read_armed_read`` at step 9
``posted_buffer/front``              ``read_armed`` reset to 1                     proven equal by k-induction at depth 10
``posted_buffer/front``              ``read_armed`` on a flop without reset        proven equal by k-induction at depth 10
``target_back/closing_load``         ``swallow`` term inverted                     counterexample on ``tgt_req_cmd`` at step 1
``target_back/closing_load``         ``take_block`` term left out instead          counterexample on ``tgt_req_cmd`` at step 9
``target_back/closing_load``         the two terms written as one                  proven equal by k-induction at depth 12
===================================  ============================================  =====================================================

A flop without reset is the other reading of a lost reset, in which ``read_armed`` also loads while the reset is asserted.
The fields of the target port register have no reset, and with the ``swallow`` term inverted only the original loads the closing beat's command during the reset.
With the ``take_block`` term left out, the mutated copy loads the closing beat owed since reset at the edge after a posted beat's stall timeout, while ``take_block`` is high.

The two survivors of ``cx_tag_table.sv`` line 306 (mutants 97 and 105, numbered 104 in r15's draw) keep the reset flag of one tag set (tag 5 of back end 3, tag 2 of back end 0) when the retirement timer frees it.
That flag is read only by ``wait_counted``, which the back end reads only while some master finds no tag available.
``tests/formal/tag_table/prove.sh`` builds the miter of the tag table alone and proves with PDR (``abc pdr``) that every output is equal in every cycle from reset, with ``wait_counted`` compared in those cycles.
A cover run shows that the edited tag is given out while some master finds no tag, so the proof does not hold only because that state is never reached.
The miter rests on three rules about its inputs, none of them proven on another module.
A target answers each request with one whole completion and never interleaves two (interface specification, sections 4.5 and 4.6).
The back end gives out a tag only while one is available to the granted master, and a target takes a delayed request only with a tag that it owns, as ``cx_target_back`` is written.
Without the first rule the edit does change ``wait_counted``, at step 15, with unfinished late answers on six tags.
The interface specification does not say what the block does when a target breaks those rules with late answers on retired tags.
The results of ``tests/formal/tag_table/prove.sh`` on commit 04044f4, called with the edits that ``make formal`` and ``make formal-cases`` give it, are listed below.

================================  ================================================  ======================================================
Proof                             Edit                                              Result
================================  ================================================  ======================================================
``tag_table``, expiry flag 5      mutant 97, the flag of tag 5 kept at expiry       proven equal by PDR (62 s), cover reached at step 8
``tag_table``, expiry flag 2      mutant 105, the flag of tag 2 kept at expiry      proven equal by PDR (56 s), cover reached at step 7
``tag_table``, answer flag 5      the same edit at the late-answer branch, a        counterexample on ``wait_counted`` at step 9, as
                                  ``make formal-cases`` case                        expected
================================  ================================================  ======================================================


10. Protocol models
===================

The ordering, retry and tag rules are checked in two Murphi models.
The message model follows the messages between two masters, their front ends, the retry arbiter, the back end and one target, with timeouts and a core reset.
The pipeline model follows one master front end cycle by cycle, with its PWB, DTT and completion path and only the stalls and bypasses stated in this specification.
Their scope, checks and what each leaves out are described in the Cerium-XBAR protocol models document.

10.1 Runs
---------

``make model`` builds each model with Rumur 2025.02.02 and runs it outside CI, with a limit of five minutes for each run.
Its runs recorded in the protocol models document gave the results below.

==========================  ===============================================  ==========  ========
Run                         Sizes                                            States      Result
==========================  ===============================================  ==========  ========
``messages``                2 masters with 1 DTT entry and 2 PWB slots       2,875,658   no error
                            each, 1 target, 2 tags
``pipeline``                1 front end, 2 PWB slots, 2 DTT entries,         2,390,147   no error
                            2 targets, 1 tag at target 0
``pipeline_full_buffer``    as ``pipeline``, with 16 PWB slots and 1 DTT     818,001     no error
                            entry
==========================  ===============================================  ==========  ========

10.2 Decisions from the models
------------------------------

The models found the cases M1 to M6 in the rules as first planned.
The decision taken on each is listed below, with the section of the interface specification that states it.

=====  ==============================================================================  =========
No.    Decision                                                                        Interface
=====  ==============================================================================  =========
M1     After a core reset each target is owed one closing beat, presented ahead of     7.1
       its first granted transaction, because the target may still be inside a burst
M2     A closing beat stays owed until its target takes it                             5.3
M3     The owed closing beat goes out as the first beat of the next granted            5.2, 5.3
       transaction at its target, and its timeout ends that transaction as a
       request stall
M4     Tags retired at a core reset stay retired for two periods of the received       4.5, 7.1
       ``TIMEOUT`` from the opening of the ports, and a target answers a request
       within two periods of taking it, or never
M5     An entry that the monitor has ended is not granted before its front end has     5.2
       taken the ERROR
M6     A delayed request is raised only while its entry holds a tag at that target     4.8
       or a tag is available to its master there, and is withdrawn otherwise
=====  ==============================================================================  =========

The writer of the models also had to settle these rules:

* The beats of a burst that a core reset cuts are taken as a new burst that starts at their own address (interface specification, section 7.1).
* An entry marked ERROR is freed by the discard time like one with data (interface specification, section 4.4).
* The PWB pointer keeps its wrap bit, because the distance from the pointer of taken bursts to the tail that the pipeline model reaches does not fit in 4 bits (section 3.3).

The RTL is being brought in line with M1 to M6.
