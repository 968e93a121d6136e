===================================
Cerium-XBAR interface specification
===================================

Cerium-XBAR connects four backplane masters to four backplane targets.
Each master enters on the west edge through a request link and leaves through a completion link.
Each target is reached on the east edge through a request link and answers through a completion link.
Writes with a posted command are buffered and forwarded without a completion.
Every other command is a delayed transaction, which the master repeats until the block answers it with data or status.
A 32-bit AHB-Lite slave on the fabric clock holds the configuration and the error capture.

This document defines what is seen at the pins and registers.
The internal structure, floorplan and timing budgets are given in the Cerium-XBAR specification.


1. Terms and figures
====================

1.1 Clock words
---------------

The core clock ``clk_core`` runs at 133.33 MHz (7.5 ns).
The backplane runs at half that rate, so a backplane cycle (15 ns) holds two core cycles.
The core cycle that ends on a backplane edge is called the second half of the backplane cycle, and ``bp_phase`` is high in it.
The core edge between the two halves is called the middle edge.
All times in this document are counted in backplane cycles unless core cycles are named.

1.2 Figures
-----------

The figures that the testbench measures are listed below with their bounds.
Latency is counted in core cycles, from the backplane edge at which the handshake on the input link completes to the first edge at which the valid output on the far link shows the beat.
The measurement is uncontended, with the ports open, no closing beat owed (section 5.3), the far link ready and no other traffic on either path.

========================================  ============  ===========  ==========================================
Figure                                    As designed   Bound        Condition
========================================  ============  ===========  ==========================================
Posted write latency, west to east        6             at most 9    first beat of a posted burst, alone or
                                                                     right after a burst of the same master
                                                                     to the same target
Posted write latency after a switch of    8             at most 9    first beat of a burst that directly
target, west to east                                                 follows a burst of the same master to
                                                                     another target
Completion latency, east to west          6             at most 9    first completion beat to a held repeat
Throughput, four disjoint pairs           2,133 MB/s    at least     sustained 16-beat posted bursts, every
                                                        2,100 MB/s   master to its own target
========================================  ============  ===========  ==========================================

After a switch of target the first beat waits until the previous burst's last beat has been taken (section 4.7), which adds two core cycles.
The throughput peak is one 8-byte beat per target in every backplane cycle (4 x 8 bytes per 15 ns).
A megabyte is 10\ :sup:`6` bytes.

1.3 Programmed times
--------------------

The timeout limits, the hold window, the discard time and the fairness limits are programmed in backplane cycles.
Each is measured between the port events named where it is defined.
An outcome that depends on whether an event falls inside such a time is guaranteed only when the event lies more than two backplane cycles inside or outside it.
Within two backplane cycles of the limit either outcome is correct.
A timeout or fairness limit of 0 acts as a limit of 1, and a hold window or discard time of 0 acts as 0.


2. Ports
========

2.1 Port list
-------------

The ports are listed below.
Index ``k`` runs from 0 to 3, and port 0 is the northmost on both the west and the east edge.
Every backplane port is timed against ``clk_core``.
The link fields are described in section 3.4.

=======================  =====  =====  =====  ==========  ===================================================
Port                     Width  Dir    Edge   Clock       Meaning
=======================  =====  =====  =====  ==========  ===================================================
``clk_core``             1      in     south  (clock)     core clock, 133.33 MHz
``rst_core_n``           1      in     south  (async)     core reset, active low
``bp_phase``             1      in     south  clk_core    high in the second half of each backplane cycle
``clk_fabric``           1      in     north  (clock)     fabric clock, 50 MHz, asynchronous to ``clk_core``
``rst_fabric_n``         1      in     north  (async)     fabric reset, active low
``scan_en``              1      in     south  (static)    scan shift enable
``test_mode``            1      in     south  (static)    test mode
``scan_in[15:0]``        16     in     south  see 8       scan chain inputs
``scan_out[15:0]``       16     out    south  see 8       scan chain outputs
``mst{k}_req_valid``     1      in     west   clk_core    master request beat presented
``mst{k}_req_ready``     1      out    west   clk_core    block can take a request beat
``mst{k}_req_addr``      32     in     west   clk_core    request byte address
``mst{k}_req_data``      64     in     west   clk_core    write data
``mst{k}_req_be``        8      in     west   clk_core    byte enables
``mst{k}_req_cmd``       4      in     west   clk_core    command (section 4.1)
``mst{k}_req_tag``       3      in     west   clk_core    master's tag
``mst{k}_req_last``      1      in     west   clk_core    last beat of a posted burst
``mst{k}_cpl_valid``     1      out    west   clk_core    completion beat presented
``mst{k}_cpl_ready``     1      in     west   clk_core    master can take a completion beat
``mst{k}_cpl_addr``      32     out    west   clk_core    address of the request
``mst{k}_cpl_data``      64     out    west   clk_core    read data
``mst{k}_cpl_be``        8      out    west   clk_core    byte enables of the request
``mst{k}_cpl_cmd``       4      out    west   clk_core    completion status (section 4.5)
``mst{k}_cpl_tag``       3      out    west   clk_core    master's tag of the request
``mst{k}_cpl_last``      1      out    west   clk_core    last beat of the completion
``tgt{k}_req_valid``     1      out    east   clk_core    request beat presented
``tgt{k}_req_ready``     1      in     east   clk_core    target can take a request beat
``tgt{k}_req_addr``      32     out    east   clk_core    request byte address
``tgt{k}_req_data``      64     out    east   clk_core    write data
``tgt{k}_req_be``        8      out    east   clk_core    byte enables
``tgt{k}_req_cmd``       4      out    east   clk_core    command
``tgt{k}_req_tag``       3      out    east   clk_core    target tag or master's tag (section 4.6)
``tgt{k}_req_last``      1      out    east   clk_core    last beat of a burst
``tgt{k}_cpl_valid``     1      in     east   clk_core    completion beat presented
``tgt{k}_cpl_ready``     1      out    east   clk_core    block can take a completion beat
``tgt{k}_cpl_addr``      32     in     east   clk_core    ignored by the block
``tgt{k}_cpl_data``      64     in     east   clk_core    read data
``tgt{k}_cpl_be``        8      in     east   clk_core    ignored by the block
``tgt{k}_cpl_cmd``       4      in     east   clk_core    completion status
``tgt{k}_cpl_tag``       3      in     east   clk_core    target tag of the request
``tgt{k}_cpl_last``      1      in     east   clk_core    last beat of the completion
``ahb_hsel``             1      in     north  clk_fabric  slave select
``ahb_haddr[11:0]``      12     in     north  clk_fabric  byte address
``ahb_htrans[1:0]``      2      in     north  clk_fabric  transfer type
``ahb_hwrite``           1      in     north  clk_fabric  write transfer
``ahb_hsize[2:0]``       3      in     north  clk_fabric  transfer size (section 6.1)
``ahb_hwdata[31:0]``     32     in     north  clk_fabric  write data
``ahb_hready``           1      in     north  clk_fabric  previous data phase ends
``ahb_hreadyout``        1      out    north  clk_fabric  this slave's data phase ends
``ahb_hrdata[31:0]``     32     out    north  clk_fabric  read data
``ahb_hresp``            1      out    north  clk_fabric  response, always OKAY (0)
``ahb_irq``              1      out    north  clk_fabric  interrupt, active high level
=======================  =====  =====  =====  ==========  ===================================================

Every backplane input is taken into a register and every backplane output comes from a register.
AHB-Lite outputs come from registers.
No combinational path runs from an input to an output.

2.2 Parameter
-------------

The number of delayed-transaction entries of each master is the top-level parameter ``DTT_ENTRIES``.
It is set to 4, the value in the accepted range of 4 to 12 that comes nearest the planned size at the first synthesis (see the run table in runs/).
The testbench checks the entry count at the ports against this value.


3. Link protocol
================

3.1 Backplane edges and bp_phase
--------------------------------

``bp_phase`` is driven by the chip's clock generator.
It must be high in every core cycle that ends on a backplane edge and low in every other core cycle.
While ``rst_core_n`` is asserted, the block aligns its own phase to ``bp_phase``.
After the reset, its own phase toggles in every core cycle and is compared with ``bp_phase`` (section 7.3).

3.2 Handshake
-------------

Every link uses valid and ready.
The sender changes valid and the beat fields only at backplane edges.
The receiver changes ready only at middle edges.
A handshake completes at a backplane edge E when valid is high in the core cycle that ends at E and ready is high in the core cycle that ends at the middle edge before E.
The handshake is thus decided one core cycle before the edge at which it completes.

The sequence below shows one beat, with each column a core cycle.
The beat is presented at the end of cycle 2 and is taken at the end of cycle 6, because ready is low in cycle 3 and high in cycle 5.

=========================  ===  ===  ===  ===  ===  ===  ===
Core cycle                 1    2    3    4    5    6    7
=========================  ===  ===  ===  ===  ===  ===  ===
``bp_phase``               0    1    0    1    0    1    0
Edge at the end            mid  bp   mid  bp   mid  bp   mid
valid                      0    0    1    1    1    1    0
ready                      0    0    0    1    1    0    0
Handshake at the end       no   no   no   no   no   yes  no
=========================  ===  ===  ===  ===  ===  ===  ===

A link moves at most one beat per backplane cycle.
Valid may be low between the beats of a burst and between bursts or completions.
Once presented, a beat stays on the link with unchanged fields until it is taken.
The block withdraws a presented beat only when a timeout ends it (section 5.2), or when a core reset or a phase error closes the ports.
Masters and targets must never withdraw a beat, and the block's behaviour is not specified when they do.
Ready may rise and fall in any backplane cycle, whether or not a beat is presented.

3.3 Input buffers
-----------------

Each master request link and each target completion link enters a two-entry buffer.
The block raises ready whenever the buffer can take a beat at the next handshake edge, so a sender that keeps valid high moves one beat in every backplane cycle while the consumer keeps up.
The block's ready on these links depends only on its own buffer occupancy, never on the sender's valid.

3.4 Beat fields
---------------

The fields of a beat on each kind of link are given below.

===========  ======================================  ==========================================
Field        Request link                            Completion link
===========  ======================================  ==========================================
``addr``     byte address of the beat                address of the request
``data``     write data                              read data
``be``       byte enables (bit i enables byte i)     byte enables of the request
``cmd``      command code                            completion status
``tag``      tag                                     tag of the request
``last``     last beat of a posted burst             last beat of the completion
===========  ======================================  ==========================================

Byte i of ``data`` is ``data[8*i+7:8*i]``.
Fields that the block drives are undefined while valid is low.


4. Transactions
===============

4.1 Commands
------------

The request commands use the PCI bus command codes.
Two commands are posted, and every other command is a delayed transaction.
A delayed read returns one or 16 beats.
Every other delayed command is a delayed write of one beat, which carries its data in the request beat and is answered with one completion beat.

=====  ========================  ======================  ======
Code   Name                      Class                   Beats
=====  ========================  ======================  ======
0x0    interrupt acknowledge     delayed read            1
0x1    special cycle             delayed write           1
0x2    I/O read                  delayed read            1
0x3    I/O write                 delayed write           1
0x4    (reserved)                delayed write           1
0x5    (reserved)                delayed write           1
0x6    memory read               delayed read            1
0x7    memory write              posted                  1 to 16
0x8    (reserved)                delayed write           1
0x9    (reserved)                delayed write           1
0xA    configuration read        delayed read            1
0xB    configuration write       delayed write           1
0xC    memory read multiple      delayed read            16
0xD    (reserved)                delayed write           1
0xE    memory read line          delayed read            16
0xF    memory write and inval.   posted                  1 to 16
=====  ========================  ======================  ======

4.2 Target select
-----------------

Address bits ``addr[31:30]`` of a request's first beat select the target.
Every beat of a posted burst goes to the target of its first beat.

4.3 Posted writes
-----------------

A posted burst begins with a beat that carries a posted command when no burst of that master is open.
It ends with the first beat that has ``last`` high, or with its 16th beat.
A master that sends more beats without ``last`` starts a new burst with the 17th beat, whose address and command then open that burst.
Every beat up to the end belongs to the burst, whatever its command.
The address, command and tag of a burst are taken from its first beat, and the block ignores these fields on its later beats.

On the target link the beat i of a burst (counted from 0) carries the first beat's address plus 8 x i, modulo 2\ :sup:`32`, and the burst's command and tag.
The block does not check alignment, and a burst that runs past a target's address range still goes to the target of its first beat.
The beat that ends the burst carries ``last`` high on the target link, including the 16th beat of a burst whose master did not set ``last``.

Only the first and last beats of a burst may carry partial byte enables.
A middle beat whose byte enables are not all high is a protocol error.
The block then presents that beat and every later beat of the burst with all byte enables low, and it captures one error with cause ``BYTE_ENABLE`` (section 5.4).
A single-beat burst may carry any byte enables, including none.

Each master has 16 posted-write slots of 16 beats.
A burst takes a slot with its first beat and holds it until its last beat has been read out toward its target.
When every slot is in use, the master's request ready stays low until a slot is free.
The block forwards a burst while its master is still sending it.
Posted writes get no completion.

4.4 Delayed transactions at the master port
--------------------------------------------

A delayed request is one beat.
The master sets ``last`` high on it, and the block treats it as one beat whatever its ``last`` is.
The master repeats the request, with the same address, command, byte enables and tag, until it is answered with OK data or ERROR.
The data of a repeated delayed write is not compared and is not used again.

Each master has ``DTT_ENTRIES`` delayed-transaction entries.
A request that matches an entry of its master on address, command, byte enables and tag is a repeat of that entry.
A master therefore cannot have two delayed transactions in flight that agree in all four fields.
The outcomes of a delayed request are given below.

==========================================================  ===================================================================
State when the request is accepted                          Answer
==========================================================  ===================================================================
matches no entry, an entry is free                          RETRY, the request is recorded and sent to its target
matches no entry, no entry is free                          RETRY, nothing recorded
matches an entry without data or status yet                 held for the hold window (below)
matches an entry with data (at least its first beat)        the OK data beats, entry freed once the beat with ``last`` is read
                                                            out toward the master, which can be before the master takes it,
                                                            so a new request can be recorded while that beat waits on the
                                                            completion link
matches an entry with OK status of a delayed write          one OK beat, entry freed
matches an entry marked ERROR                               one ERROR beat, entry freed
==========================================================  ===================================================================

A held repeat waits for at most the hold window of ``HOLD_WINDOW`` backplane cycles.
It is answered with data as soon as the entry's first data beat is in the block, or with ERROR as soon as the entry is marked ERROR.
When the window ends first, it is answered with RETRY and the entry stays.
A RETRY answered by the target during the window does not end the hold.
The window is measured from the handshake of the repeat to the arrival of the entry's first OK completion beat in the master's delayed table, which follows its handshake on the target completion link by the wait of section 5.1, with the tolerance of section 1.3.
When no answer arrives, the RETRY beat is presented on the master's completion link 2 x ``HOLD_WINDOW`` + 6 core cycles after the handshake of the repeat.
A repeat taken while answers to earlier requests of its master are still being read out is looked up when the last of them has been read out, and its hold window and the time of its RETRY count from then.

An entry whose completion is complete is kept for the discard time of ``DISCARD_TIME`` backplane cycles.
The discard time is measured from the arrival of the completion's last beat in the master's delayed table, which follows its handshake on the target link by the wait of section 5.1, or from the timeout that marked the entry ERROR.
A repeat taken within that time receives the answer, however long it then waits in the block.
A repeat taken while an earlier repeat of the same request waits for its answer, or while that answer goes out, receives the same answer, and the entry is freed after the last of them.
An entry that is not collected by then is freed, and a later repeat matches no entry, so it allocates a new entry and the transaction is sent to the target again.
This includes a delayed write, which then reaches its target twice.
``DISCARD_TIME`` must be longer than the longest time that a master takes to repeat a request after a RETRY.
With a shorter setting a delayed transaction can be sent to its target again on every repeat and never be answered.

A read answer streams as the data arrives, so idle cycles may appear between its beats.
When a target completion stalls after some beats have gone to the master, the answer is closed by one ERROR beat with ``last`` high (section 5.2).

The block answers the delayed requests of each master in the order in which it took them, and the beats of two answers never interleave.
While a repeat is held, the master's request ready may stay low until the hold ends.

4.5 Completion status and rules
-------------------------------

The completion status is carried in the ``cmd`` field of both completion links.

=====  ========  ===========================================================
Code   Name      Meaning
=====  ========  ===========================================================
0x0    OK        data or acknowledgement, one beat per data beat
0x1    RETRY     not complete, repeat the request
0x2    ERROR     the transaction failed
=====  ========  ===========================================================

Every delayed request beat that the block takes from a master is answered by exactly one completion.
That completion is one RETRY beat, one ERROR beat, one OK beat for a delayed write or a one-beat read, or the 16 OK beats of a 16-beat read.
The one exception is a read answer closed by a stall timeout, which is a run of OK beats followed by one ERROR beat.
RETRY and ERROR are single beats with ``last`` high.
The last beat of every completion has ``last`` high and every other beat has it low.
Every beat of a completion to a master carries the address, byte enables and tag of the request.
The data of RETRY and ERROR beats, and of the OK beat of a delayed write, is zero.

A target must answer each delayed request with exactly one completion of the same form.
It must give the first beat of that answer within two ``TIMEOUT`` periods of taking the request and each later beat within one period of the beat before it, or give no answer.
A later answer cannot be told from the answer to a newer request that has been given the same tag.
A completion status other than the three codes is taken as ERROR.
An ERROR from a target is passed to the master and is not captured as an error of the block.

4.6 Target side
---------------

The request link of a target carries posted bursts and delayed requests.
A posted burst carries the master's tag.
A delayed request carries a target tag (0 to 7) that the block gives it, and ``last`` high.
Each target has its own eight tags.
A delayed request takes the lowest free tag of its target when it is first granted there, and keeps that tag until an OK or ERROR completion or a timeout.
A target that answers RETRY therefore sees every repeat of that request with the same address, command, byte enables, data and tag.

Each target keeps at least one tag for every master.
A master may take a free tag at a target only when, after it has done so, at least as many tags stay free there as there are other masters that hold no tag at that target.
A tag is available to a master when it may take it by this rule.
Availability at each decision of the arbiter (section 4.8) counts every tag given out by earlier grants at that target, including the grant made at the decision before.
Unless tags of the target are retired, a master that holds no tag there finds one available.

A target must accept a closing beat (section 5.3) at any time.
When the target has no burst open, it takes the closing beat as a one-beat posted write that writes nothing.

The block routes a completion by its tag alone and ignores its address and byte enables.
A completion beat whose tag has no request outstanding at that target is taken and discarded.
This covers a free tag, a retired tag (section 5.3) and a tag whose request was answered RETRY and not yet sent again.
A target may answer its requests in any order, but the beats of one completion must not be interleaved with those of another.

4.7 Ordering
------------

The block keeps these rules at the ports:

* The posted bursts of one master reach their targets in the order in which the master sent them.
  The first beat of a burst is presented only after the last beat of the master's previous burst has been taken by its target.
  This holds also when the two bursts go to different targets.
* A delayed request of a master is presented to its target only after every posted burst that the master finished sending before it has been taken up to its last beat, or ended by a timeout.
  This holds for every later presentation of the same request.
* A posted burst may reach its target before a delayed request that its master sent earlier.

Nothing else is ordered.
Requests of different masters, and the delayed requests of one master among themselves, may reach the targets in any order.
The block offers the posted bursts and the delayed requests of one master to arbitration in turn, and the delayed requests among themselves in round-robin order, so that neither kind waits long behind the other.
This is a property of the design and sets no order at the ports.

4.8 Arbitration
---------------

Each target has a retry arbiter that grants its link to one master at a time.
A grant covers one posted burst or one delayed request, and a closing beat owed at that target goes out ahead of it (section 5.3).
A master is granted at one target at a time.
It requests with one transaction at a time, its next posted burst or delayed request in the order of section 4.7, from the release of its previous grant or from the handshake of the burst's first beat, whichever is later.
A delayed request takes part only while it holds a tag at that target or a tag is available to its master there (section 4.6).
A delayed request that has no tag is withdrawn while no tag is available, so it does not hold back the master's other posted bursts and delayed requests.
Each master has a 2-bit priority level (``PRIORITY``), and level 3 is the highest.
Round-robin order runs from the master after the one granted last, in increasing index, modulo 4.

A grant is released when its burst or delayed request has been read out toward the target, and the next decision is taken then.
While the target takes every beat in the backplane cycle in which it is presented, a posted burst is released one backplane cycle before its last beat is presented on the target link.
The master whose grant is released requests again when, at that decision, it requests at the same target with its next posted burst or delayed request.
For posted bursts this is seen at the ports as follows, with the target taking every beat as it is presented:

* the master requests again when the first beat of its next burst was taken on its request link at least three backplane cycles before the current burst's last beat is presented on the target link;
* it does not when that first beat was taken one backplane cycle before that presentation or later;
* at two backplane cycles, and whenever the target stalls one of the last three beats of the current burst, either outcome is correct.

When the current or the next transaction is a delayed request, and when the master has both posted bursts and delayed requests waiting, whether it requests again is free, because its front end offers the two kinds in turn (section 4.7).
A master's consecutive grants at a target are counted from its first grant there after a grant to another master, whether or not other masters were requesting, and the count stops at 15.

At each decision the arbiter applies these rules in order:

1. Cap. When the master granted last has had ``BURST_CAP`` consecutive grants and another master requests, the master granted last is left out of the decision.
2. Fairness. When the fairness timer of one or more requesting masters has expired, one of them is granted, in round-robin order.
3. Repeat. When the master whose grant is released requests again and no requesting master has a higher level, that master is granted again.
4. Rounds. Otherwise the highest requesting level is served.
   A round of a level grants each master of that level that requests at the start of the round once, in round-robin order, and ends with one slot for the levels below.
   That slot is given by the same rules to the highest lower level that requests, and it is skipped when none does.
5. Parking. With no request, the arbiter keeps the master granted last as the start of round-robin order.
   It holds no grant while parked, so the parked master's next request is decided like any other (one core cycle from registered request to registered grant), and it is granted at that decision when it requests alone.

A ``BURST_CAP`` of 0 disables rules 1 and 3.
A ``BURST_CAP`` of 1 leaves rule 3 no effect, because the master granted last is then always left out while another master requests.
A repeat never passes over a waiting master of a higher level, so a higher level is not held back by a lower level's stream.
While ``BURST_CAP`` is not 0, a waiting master of the same or a lower level sees at most ``BURST_CAP`` consecutive grants of any one other master, or fewer when its own timer expires.
Rule 3 applies only at the release of a grant, so a master that requests again only after the arbiter has parked is not repeated.
The uncontended latency of section 1.2 includes the decision for a parked master.

Parking differs from the reference arbiter (Cerium-XBAR specification, section 3.4), in which the parked master keeps the bus and is served without arbitration.
Here a parked master gains nothing at the ports, and a master of its level that requests in the same cycle is granted first, because round-robin order starts after the parked master.
For a posted burst a held grant would save no latency, because the first beat is read in the second read slot after its write whether or not a grant is held, and the grant arrives one backplane cycle before that slot.
For a delayed request whose request rises at a middle edge, a held grant would save one backplane cycle.

Only rule 4 starts a round.
A grant by rule 2 or rule 3 counts as the granted master's turn in the current round of its level, and every grant, whichever rule gives it, uses the pending slot of each level above the granted master's level.
A master left out by rule 1 still belongs to a round of its level that starts at that decision, and it is served in that round.
When no unserved member of the current round requests at a decision, the round counts as ended at that decision.
Its slot then follows when it is still pending and a lower level requests, and otherwise a new round starts with the masters of that level that request.
An unserved member that requests again before a new round starts at its level still has its turn in the old round.

The outcome when master M's grant is released, M requests again, and another master W requests at the same target is given below.
The first row that applies gives the next grant.

============================================================  ==================================================
Case at the release of M's grant                              Next grant
============================================================  ==================================================
M's own fairness timer has expired                            cannot occur, because that timer restarts while
                                                              M holds the grant (below)
M has had ``BURST_CAP`` (not 0) consecutive grants            not M (rules 2 and 4 among the others)
W's fairness timer has expired                                W, or another expired master in round-robin order
``BURST_CAP`` is 0                                            by rule 4
W, or another requesting master, has a higher level than M    by rule 4, which serves the higher level
none of the above                                             M (repeat)
============================================================  ==================================================

For example, take two masters at one level that both stream posted bursts to one target and never expire, with M granted once before W requests.
The grants run M W M W for a ``BURST_CAP`` of 0 or 1, and M M M M W W W W M M M M for a ``BURST_CAP`` of 4.
With M at level 0, W at level 3 and a ``BURST_CAP`` of 4 they run M W W W W M W W W W, and with the levels exchanged M M M M W M M M M W.
With a ``BURST_CAP`` of 2, masters 0, 1 and 2 at level 3 and master 3 at level 0, where master 0 has been granted alone and the others start requesting at its first release, the grants run 0 0 3 0 0 1 1 2 2 3.
Master 3 comes first because the round that master 0's first grant began has ended with its slot still pending.
With a ``BURST_CAP`` of 1, masters 0 and 1 at level 3, master 1 with a ``FAIRNESS`` limit of 10, and master 2 at level 0, all streaming 16-beat bursts, the grants run 0 1 2 1 0 1 2 1, because master 1 expires during each slot burst of master 2.

A master's fairness timer at a target counts the backplane cycles in which the master requests there, its request may take part in the decision, and the master holds no grant there.
It restarts at 0 while the master holds a grant there, and while its request there is withdrawn or may not take part (a delayed request without a tag held or available, or with an ERROR owed to the master from that target).
A waiting delayed request that is withdrawn for lack of a tag therefore counts from 0 again when it is raised again.
The timer expires when it reaches that master's ``FAIRNESS`` limit.
It never counts the master's own grant, so the master whose grant is released is never expired by its own wait.
For example, with M at level 0 and a ``FAIRNESS`` limit of 10, W at level 3 with a limit of 255, and both streaming 16-beat bursts to one target, the grants run W M W M for any ``BURST_CAP``, because M expires during each of W's bursts and is not repeated after its own.

An expired master is granted within k + 1 decisions, where k is the number of other requesting masters that have expired and lie before it in round-robin order, at most 3.
Expired masters are served in round-robin order, and while one requests, no repeat or round decision is taken.
Its wait is therefore at most its ``FAIRNESS`` limit, the tolerance of section 1.3, the rest of the current transaction and k further transactions.
For example, 16-beat bursts that stream without pause take 16 backplane cycles each, so a waiting master with a ``FAIRNESS`` limit of 40 ends each sequence after the streaming master's third burst, with a ``BURST_CAP`` of 4.
The order among requests that these rules leave open is free.


5. Timeouts and errors
======================

5.1 Counted waits
-----------------

Each target has a timeout monitor with the limit ``TIMEOUT`` of that target.
It counts the waits below separately, each in backplane cycles, and ends a wait that reaches the limit.
A lowered limit takes effect at once, also on a wait that has already passed it.

=====================  ==========================================================  =========================
Cause                  Wait                                                        Count restarts
=====================  ==========================================================  =========================
``REQUEST_STALL``      a beat presented on the target request link is not taken    when a beat is taken
``BURST_STALL``        a posted burst whose first beat has been presented holds    when the beat arrives
                       the grant, and its next beat has not yet arrived from its
                       master, from the handshake of the burst's previous beat
``TAG_WAIT``           a delayed request that may be sent to this target waits     when a tag is given out
                       for a tag available to its master
``COMPLETION_STALL``   the oldest request with a tag outstanding waits for its     on each of its completion
                       next completion beat, up to its last                        beats, and when another
                                                                                   request becomes oldest
``COMPLETION_STALL``   a delayed request that holds a tag waits for an OK or       never, the count runs
                       ERROR answer across RETRY answers, counted from the         from the first handshake
                       first handshake at which this target took it
=====================  ==========================================================  =========================

A burst whose first beat waits in the block only because the master's previous burst has not yet been taken is not in a counted wait, whatever the limit of either target.
Cycles in which a completion beat that the target has delivered still waits inside the block are not counted for ``COMPLETION_STALL``, so the block's own backpressure is never counted.
The beats of one target pass to the masters one per backplane cycle, in the order in which the target delivered them and after any ERROR beat that the block sends from that target.
Each waits for the beats that its target delivered before it, and then at most one more backplane cycle for each other target that is completing to the same master at the time, because the targets take turns at each master.
The pause holds every ``COMPLETION_STALL`` count of the target, also that of a request whose own answer is not among the waiting beats.
A ``TAG_WAIT`` is not counted while every tag of the target that is not free is one retired at a core reset (section 7.1).

5.2 Ending a transaction
------------------------

The actions at the end of a counted wait are given below.

``REQUEST_STALL`` on a posted beat
   The block drops valid at the next backplane edge and discards the rest of the burst.
   Beats of that burst that the master has not yet sent are taken and discarded.
   When the target had taken at least one beat of the burst, the block owes that target a closing beat (section 5.3).

``REQUEST_STALL`` on a delayed request
   The block drops valid and frees the request's tag, because the target never took the request.
   The entry is marked ERROR.

``REQUEST_STALL`` on a closing beat
   The block drops valid, and the closing beat stays owed.
   The transaction granted with it ends without any of its beats having been presented.
   A posted burst is discarded as above, and a delayed request frees its tag and its entry is marked ERROR.

``BURST_STALL``
   The rest of the burst is discarded as above, and the block owes that target a closing beat.

``TAG_WAIT``
   The one delayed request of each master that is then waiting for a tag at this target is marked ERROR.
   The count starts again, so a further request of a master that still waits is ended in the same way one limit later.

``COMPLETION_STALL`` of the oldest request
   The tag is retired (section 5.3).
   When no beat of the answer has gone to the master, the entry is marked ERROR.
   When beats have already gone to the master, the OK beats that the block holds for it go out first.
   The answer is then closed with one ERROR beat with ``last`` high, and the entry is freed.

``COMPLETION_STALL`` of a retried request
   When the request waits to be sent again, its entry is marked ERROR and its tag is freed at once.
   When it is presented or outstanding at the target, this happens at the target's next RETRY answer, and an OK or ERROR answer completes it as usual.
   When it has been granted again but is not yet presented, for example while another beat stalls on the target's link, it is not presented.
   It is then ended as one waiting to be sent again, when its beat would have reached the port.

A burst ended by a timeout counts as finished for the ordering rules of section 4.7.
A delayed request that a timeout has ended is not presented to its target again, and its entry answers the next repeat with one ERROR beat.
Every end of a wait is one error for the error capture.

5.3 Closing beat and retired tags
---------------------------------

A posted burst that a target has partly taken and that a timeout ends must be closed where the target can see it.
The block then owes that target one closing beat, with ``last`` high and all byte enables low.
It carries the address of the next beat of the burst (first address plus 8 times the number of beats taken), the burst's command and tag, and zero data.
A core reset also leaves a closing beat owed at every target (section 7.1).

An owed closing beat is presented as the first beat of the next transaction that the arbiter grants at that target, ahead of that transaction's own first beat.
It is timed like any other beat and stays owed until the target takes it.
When it times out, the transaction granted with it ends (section 5.2), and the beat is presented again ahead of the next granted transaction.

A tag whose request was taken by the target and then timed out is retired.
A retired tag is not given out.
It is freed when a completion beat with ``last`` high arrives for it and is discarded.
Otherwise it is freed once no completion beat has arrived for it for at least one and at most two ``TIMEOUT`` periods, counted from its retirement or from its last discarded beat.
The period is exactly one when no other tag of the target is retired.
Freeing a retired tag is not an error.

5.4 Error capture
-----------------

Each end of a counted wait and each byte-enable protocol error is an error.
The first error after ``ERROR_VALID`` was last cleared is captured in ``ERROR_INFO`` and ``ERROR_ADDRESS`` and sets ``ERROR_VALID``.
Every later error sets ``ERROR_OVERFLOW`` and leaves the capture as it is.
An error that occurs while an earlier one is still on its way to the registers also sets ``ERROR_OVERFLOW``.
When several errors occur in one core cycle, the one from target 0 to 3 comes first, in that order, then the ones from master 0 to 3, and every other one sets ``ERROR_OVERFLOW``.
A captured error is visible in the registers at most 1 µs after it occurs.
An error that reaches the registers in the cycle in which software clears ``ERROR_VALID`` is captured after the clear.
When ``ERROR_OVERFLOW`` is set by an error in the cycle in which software clears it, it stays set.

The captured fields are given below.

==============  ================================================================================
Field           Content
==============  ================================================================================
cause           code from section 6.3
master          master of the transaction
target          target of the transaction
command         command of the transaction
address         first address of the burst or the delayed request, the address of the closing
                beat for a closing beat, or the address of the offending beat for a byte-enable
                error (first address plus 8 x i)
==============  ================================================================================

For a ``TAG_WAIT`` that ends several requests, the capture names the lowest-numbered master among them, with the address and command of that master's request.


6. Control registers
====================

6.1 AHB-Lite slave
------------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
NONSEQ and SEQ transfers are treated alike, and IDLE and BUSY transfers are ignored.
The slave decodes ``ahb_haddr[11:2]``.
A write takes effect only when it is a word transfer (``ahb_hsize`` = 2) with ``ahb_haddr[1:0]`` = 0, and other writes are ignored.
A read returns the whole word whatever its size.
Every transfer ends with OKAY.
The slave never waits on the core, and it inserts no wait state except after a fabric reset (section 7.2).
Reads of unused offsets return zero, and writes to them or to read-only fields are ignored.
Unused bits read as zero.
A read returns the value that the register holds in its data phase, so a read that directly follows a write to the same register returns the written value.
Reads of configuration registers return the value written, whether or not the core has taken it yet.

6.2 Register map
----------------

The registers are listed below.
Offsets are byte offsets.
Index ``m`` is a master and ``t`` a target.

=============  ======================  ======  ==============  ================================================
Offset         Name                    Access  Reset value     Content
=============  ======================  ======  ==============  ================================================
0x000          ``ID``                  RO      0x4358_0100     identification
0x004          ``CONTROL``             RW      0x0000_0000     interrupt enable
0x008          ``STATUS``              mixed   0x0000_0008     error, phase and configuration state
0x010 + 4m     ``MASTER_CONFIG[m]``    RW      0x0000_4000     priority level and fairness limit of master m
0x020          ``BURST_CAP``           RW      0x0000_0004     consecutive burst cap
0x030 + 4t     ``TARGET_TIMEOUT[t]``   RW      0x0000_0100     timeout limit of target t
0x040          ``HOLD_WINDOW``         RW      0x0000_0008     hold window for repeats
0x044          ``DISCARD_TIME``        RW      0x0000_0400     discard time of completed entries
0x050          ``ERROR_INFO``          RO      0x0000_0000     cause, command, master and target of the error
0x054          ``ERROR_ADDRESS``       RO      0x0000_0000     address of the error
=============  ======================  ======  ==============  ================================================

Bits 2 and 4 of ``STATUS`` follow the core, so the value read after a fabric reset depends on the core state.

6.3 Register fields
-------------------

``ID`` holds a fixed value.

=======  ===========  ======  ======  ========================================
Bits     Field        Access  Reset   Meaning
=======  ===========  ======  ======  ========================================
31:16    ``CODE``     RO      0x4358  block code
15:8     ``MAJOR``    RO      0x01    major revision
7:0      ``MINOR``    RO      0x00    minor revision
=======  ===========  ======  ======  ========================================

``CONTROL`` enables the interrupt.

=======  ===============  ======  ======  ========================================
Bits     Field            Access  Reset   Meaning
=======  ===============  ======  ======  ========================================
0        ``IRQ_ENABLE``   RW      0       drive ``ahb_irq`` from the status bits
=======  ===============  ======  ======  ========================================

``STATUS`` holds the error flags and the core state.
Bits 2 and 4 follow the core through a synchronizer and may lag it by up to three fabric cycles.

=======  ===================  ======  ======  ===========================================================
Bits     Field                Access  Reset   Meaning
=======  ===================  ======  ======  ===========================================================
0        ``ERROR_VALID``      R/W1C   0       an error has been captured
1        ``ERROR_OVERFLOW``   R/W1C   0       an error was not captured
2        ``PHASE_ERROR``      RO      0       ``bp_phase`` mismatch since the last core reset
3        ``CONFIG_BUSY``      RO      1       the core has not yet taken the register values
4        ``PORTS_OPEN``       RO      0       the backplane ports are open
=======  ===================  ======  ======  ===========================================================

``MASTER_CONFIG[m]`` sets the arbitration of master m at every target.

=======  ===============  ======  ======  ========================================
Bits     Field            Access  Reset   Meaning
=======  ===============  ======  ======  ========================================
1:0      ``PRIORITY``     RW      0       priority level, 3 is the highest
15:8     ``FAIRNESS``     RW      64      fairness limit, backplane cycles
=======  ===============  ======  ======  ========================================

``BURST_CAP`` limits consecutive grants to one master.

=======  ===============  ======  ======  ========================================
Bits     Field            Access  Reset   Meaning
=======  ===============  ======  ======  ========================================
3:0      ``BURST_CAP``    RW      4       consecutive grants, 0 for no cap
=======  ===============  ======  ======  ========================================

``TARGET_TIMEOUT[t]`` sets the limit of the timeout monitor of target t.

=======  ===============  ======  ======  ========================================
Bits     Field            Access  Reset   Meaning
=======  ===============  ======  ======  ========================================
15:0     ``TIMEOUT``      RW      256     timeout limit, backplane cycles
=======  ===============  ======  ======  ========================================

``HOLD_WINDOW`` sets how long a repeat is held.

=======  =================  ======  ======  ========================================
Bits     Field              Access  Reset   Meaning
=======  =================  ======  ======  ========================================
7:0      ``HOLD_WINDOW``    RW      8       hold window, backplane cycles
=======  =================  ======  ======  ========================================

``DISCARD_TIME`` sets how long a completed entry waits for its master.

=======  ==================  ======  ======  ========================================
Bits     Field               Access  Reset   Meaning
=======  ==================  ======  ======  ========================================
15:0     ``DISCARD_TIME``    RW      1024    discard time, backplane cycles
=======  ==================  ======  ======  ========================================

``ERROR_INFO`` and ``ERROR_ADDRESS`` hold the captured error.
They read zero from the clearing of ``ERROR_VALID`` until the next error is captured.

=======  ===============  ======  ======  ========================================
Bits     Field            Access  Reset   Meaning
=======  ===============  ======  ======  ========================================
1:0      ``MASTER``       RO      0       master
5:4      ``TARGET``       RO      0       target
11:8     ``COMMAND``      RO      0       command of the transaction
18:16    ``CAUSE``        RO      0       cause code (below)
=======  ===============  ======  ======  ========================================

=======  ===============  ======  ======  ========================================
Bits     Field            Access  Reset   Meaning
=======  ===============  ======  ======  ========================================
31:0     ``ADDRESS``      RO      0       address (section 5.4)
=======  ===============  ======  ======  ========================================

The cause codes are listed below.

=====  ========================  ==================================================
Code   Cause                     Source
=====  ========================  ==================================================
0      ``REQUEST_STALL``         target monitor, beat not taken
1      ``BURST_STALL``           target monitor, master's next beat missing
2      ``TAG_WAIT``              target monitor, no tag available
3      ``COMPLETION_STALL``      target monitor, completion beat or final answer
                                 missing
4      ``BYTE_ENABLE``           master front end, partial middle byte enables
=====  ========================  ==================================================

6.4 Configuration transfer
--------------------------

The configuration registers are ``MASTER_CONFIG``, ``BURST_CAP``, ``TARGET_TIMEOUT``, ``HOLD_WINDOW`` and ``DISCARD_TIME``.
A write to one of them marks the configuration as changed, and so does the end of either reset.
No other write marks it changed.
Whenever the configuration has changed, no transfer to the core is in progress and the core is out of reset, the slave sends the whole register set to the core.
``CONFIG_BUSY`` is set while the configuration has changed or a transfer to the core is in progress.
It reads 1 in the transfer that directly follows a write to a configuration register.
It clears when the core has taken a copy that no later write has changed.
The core then uses the values of the last write.
A value that is overwritten while a transfer is in progress may never reach the core.
A write takes effect in the core at most 1 µs after its data phase when the core is out of reset.
A new priority, cap or fairness limit is used from the next arbitration decision, and a new time limit from the next backplane cycle.

6.5 Interrupt
-------------

``ahb_irq`` is high while ``IRQ_ENABLE`` is set and ``ERROR_VALID`` or ``PHASE_ERROR`` is set.
It is driven from a register on ``clk_fabric`` that loads from the next values of ``IRQ_ENABLE`` and ``ERROR_VALID``.
It therefore changes at the same fabric edge as they do (an error captured, ``CONTROL`` written, ``ERROR_VALID`` cleared), and one fabric edge after ``PHASE_ERROR``.
Software clears it by clearing ``ERROR_VALID``, and a phase error holds it until the next core reset.


7. Resets and phase
===================

7.1 Core reset
--------------

``rst_core_n`` is asserted asynchronously and released through a two-stage synchronizer on ``clk_core``.
On assertion every valid and ready output of the backplane links falls at once, at any point of the backplane cycle.
Before the first core reset after power-up, the backplane outputs are undefined, and the neighbours must ignore them.
A beat whose handshake edge has not passed when the reset is asserted is not transferred, and the neighbours must drop it as well.
The posted bursts, delayed entries, arbiter state and timeout counts are cleared, and all transactions in flight are lost.
The AHB registers, the error capture and the interrupt keep their values, and AHB transfers go on during the reset.

After the release, the backplane valid and ready outputs stay low until the ports open.
The ports open when the phase is locked (section 7.3) and the configuration has been sent again by the fabric side and taken by the core.
With ``clk_fabric`` at 50 MHz the ports open at most 1 µs after the release.
A beat that a master or target presents in the first cycle after the release waits for ready and is then taken normally.
A master that goes on sending a posted burst across the reset starts a new burst with its first beat after the reset, whose address, command and tag then open that burst.

A target may have been inside a posted burst when the reset was asserted, so after every core reset, including the first, each target is owed one closing beat.
It is presented ahead of the first transaction granted at that target and is handled like any owed closing beat (section 5.3).
It carries ``last`` high, all byte enables low, zero data, the address of the request that follows it, the memory write command (0x7) and tag 0.

Every target tag starts retired after a core reset, because a target may still answer a request taken before the reset.
These tags stay retired for two periods of the target's ``TIMEOUT``, counted from the opening of the ports.
The count uses the limit in force, so a write to ``TARGET_TIMEOUT`` after the opening lengthens or shortens the retirement at once.
A late completion for such a tag is discarded and frees the tag at its beat with ``last`` high, and a discarded beat without ``last`` restarts its retirement as in section 5.3.
A delayed request that the master repeats after the reset matches no entry and is sent again to its target.

7.2 Fabric reset
----------------

``rst_fabric_n`` is asserted asynchronously and released through a two-stage synchronizer on ``clk_fabric``.
It resets the AHB registers, the error capture and the interrupt, and nothing in the core.
On assertion ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``ahb_irq`` fall at once.
``ahb_hreadyout`` stays low until one fabric cycle after the slave's own synchronized release.
A transfer whose address phase completes after ``rst_fabric_n`` has risen, including one in the first cycle after it rises, is held by the low ``ahb_hreadyout`` and carried out after the release.
It is neither lost nor carried out by logic in reset.
A transfer whose address phase completes while ``rst_fabric_n`` is asserted, or whose data phase has not ended when it is asserted, ends after the release without effect, and a read of it returns zero.

The core keeps running on its copy of the configuration during the fabric reset, and the ports stay open.
After the release the slave sends its reset values, so the core returns to the default configuration at most 1 µs later.
An error that occurs while ``rst_fabric_n`` is asserted is lost, and so may be one that occurs in the first five core cycles after it rises.
The core drops errors until its synchronized copy of the fabric reset ends, and it sends the next error once the slave has shown that it is ready to take one.
Every later error is captured, or sets ``ERROR_OVERFLOW``, by the rules of section 5.4.

7.3 Phase checking
------------------

After the release of the core reset the block compares ``bp_phase`` with its own phase in every core cycle.
The phase is locked after four consecutive core cycles (two backplane cycles) in which the two agree.
Before the lock, a disagreement aligns the block's phase to ``bp_phase`` again and restarts the count without an error, so the ports stay closed while ``bp_phase`` is stuck or does not alternate.
After the lock, one disagreement sets ``PHASE_ERROR`` and closes the ports.
Within four backplane cycles of the disagreement every backplane valid and ready output falls to 0.
Transactions in flight are lost, and the ports stay closed until the next core reset.


8. Test pins and modes
======================

The block has a functional mode and a scan shift mode.
The pin settings of each mode are given below.

=========  ==============  ================  =============  =============
Mode       ``clk_core``    ``clk_fabric``    ``scan_en``    ``test_mode``
=========  ==============  ================  =============  =============
func       133.33 MHz      50 MHz            0              0
shift      25 MHz          25 MHz            1              1
=========  ==============  ================  =============  =============

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_fabric``, so no chain crosses a clock domain.
While ``test_mode`` is 1, both reset pins act directly on the flip-flops without their synchronizers, and every clock gate is held open.
The chain lengths are set by scan insertion and are stated with its run.


9. Where requests meet
======================

The outcome wherever two requests can meet on one address or resource is given below.

============================  ===========================================================================
Resource                      Outcome
============================  ===========================================================================
one address, two masters      No order between masters. Each master's delayed request gets its own
                              entry and its own target transaction, and nothing is combined.
one address, one master       A delayed request follows the master's earlier posted writes
                              (section 4.7). A posted write may pass an earlier delayed request, so
                              their order at the target is free.
posted-write slots            Slots are taken in the order of the master's bursts. With all 16 in use
                              the master's request ready falls.
delayed entries               A request that finds no match and no free entry is answered RETRY and
                              not recorded. A master's identical requests share one entry.
target tags                   Tags are given in grant order, the lowest free tag first, and at
                              least one tag is kept for each master (section 4.6). A delayed
                              request waits for a tag without holding back its master's other
                              requests, and counts ``TAG_WAIT``.
target arbiter                Section 4.8. Order left open there is free.
target request link           An owed closing beat goes out ahead of the next granted transaction,
                              whichever master it belongs to (section 5.3).
completion to one master      Two targets completing to one master are served in round-robin order
                              beat by beat into the master's buffer. The order between them is free,
                              and the stalled target's wait is not counted.
master completion link        Answers leave in the order of the requests, never interleaved.
completion buffer             Each entry has its own region, so a completion arriving for one entry
                              and an answer read out of another go on together.
error capture                 Section 5.4 gives the order within one core cycle.
configuration transfer        The core ends with the last write. Intermediate values may be skipped.
AHB write and core reset      The write completes at once and reaches the core after the reset.
============================  ===========================================================================
