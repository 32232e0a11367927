Interface
=========

bayberry-hgs is the hit-group sort and restore unit of one shader core. It
takes hit records from the traversal pipes, sorts each window of 64 records by
hit-group ID, sends them to the sub-core in coherent groups, and puts the
shader results back into thread order. The top level ``hgs_top`` holds four
identical slices ``u_slice0`` to ``u_slice3``, one per sub-core, the spine
stations and the register file. This page gives what is seen at the ports and
registers of both levels, fully enough to verify the unit from it. The reference
model in ``model/`` implements the order and content rules of ingress,
dispatch, restore, the credit links and the register file.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.41 GHz (709 ps). Every port except AHB-Lite and scan is
       sampled and driven on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, synchronous to ``core_clk``. One cycle low is
       enough. The unit acts on it 2 cycles later (Resets of one domain).
   * - ``hclk``
     - in
     - Register-file clock, 400 MHz, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - Register-file reset, active low. Its assertion and release are
       synchronous to ``hclk``, as AHB requires of HRESETn.

Both resets are timed inputs of their own clock. The register file leaves
reset in the first ``hclk`` cycle in which ``hresetn`` is high. The core
domain acts on ``core_rst_n`` 2 cycles after the pin and stays in reset until
3 cycles after it rises (Resets of one domain). No register in the unit has
an asynchronous reset, because the kit's scan flop has none.

Record format
-------------

A record is 128 bits, LSB first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - hit-group ID
   * - [25:16]
     - thread index: warp [25:21], lane [20:16]
   * - [31:26]
     - flags
   * - [63:32]
     - hit distance (FP32)
   * - [95:64]
     - primitive ID
   * - [111:96]
     - instance index
   * - [127:112]
     - geometry index

The unit reads only the hit-group ID. Every other field is carried unchanged.
A thread index names one of 1,024 threads (32 warps of 32 lanes) of the
sub-core. A result carries a thread index of the same form and 64 bits of data.

Top-level ports
---------------

Each slice ``s`` (0 to 3) has its own set of traversal, dispatch, result and
writeback ports. A lane ``l`` (0 to 7) of a bus occupies bits
``[W*l +: W]`` of it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``trv{s}_valid``
     - in
     - 8
     - west
     - one bit per lane
   * - ``trv{s}_rec``
     - in
     - 1024
     - west
     - 8 records
   * - ``trv{s}_ready``
     - out
     - 1
     - west
     - the unit accepts this cycle
   * - ``dsp{s}_valid``
     - out
     - 8
     - east
     - lanes of a dispatch beat
   * - ``dsp{s}_rec``
     - out
     - 1024
     - east
     - 8 records
   * - ``dsp{s}_first``
     - out
     - 8
     - east
     - lane starts a hit group within the beat
   * - ``dsp{s}_credit``
     - in
     - 1
     - east
     - one beat of credit
   * - ``dsp{s}_up``
     - out
     - 1
     - east
     - the unit's end of the dispatch link is live
   * - ``dsp{s}_peer_up``
     - in
     - 1
     - east
     - the sub-core's end of the dispatch link is live
   * - ``res{s}_valid``
     - in
     - 8
     - east
     - lanes of a result beat
   * - ``res{s}_thread``
     - in
     - 80
     - east
     - 8 thread indices
   * - ``res{s}_data``
     - in
     - 512
     - east
     - 8 results of 64 bits
   * - ``res{s}_credit``
     - out
     - 1
     - east
     - one beat of credit
   * - ``res{s}_up``
     - out
     - 1
     - east
     - the unit's end of the result link is live
   * - ``res{s}_peer_up``
     - in
     - 1
     - east
     - the sub-core's end of the result link is live
   * - ``wb{s}_valid``
     - out
     - 1
     - north
     - writeback beat
   * - ``wb{s}_warp``
     - out
     - 5
     - north
     - warp of the beat
   * - ``wb{s}_beat``
     - out
     - 2
     - north
     - beat 0 to 3 of the warp
   * - ``wb{s}_data``
     - out
     - 512
     - north
     - 8 results in thread order
   * - ``wb{s}_credit``
     - in
     - 1
     - north
     - one beat of credit
   * - ``wb{s}_up``
     - out
     - 1
     - north
     - the unit's end of the writeback link is live
   * - ``wb{s}_peer_up``
     - in
     - 1
     - north
     - the receiver's end of the writeback link is live
   * - ``ahb_*``
     - 
     - 
     - south
     - AHB-Lite slave on ``hclk``, see below
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 42
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 42
     - south
     - scan chain outputs

Every input is captured in a register next to its pin, and every output is
driven from one. Scan chains 0 to 31 run through the slices (chains ``8s`` to
``8s+7`` through slice ``s``), chains 32 to 40 through the top's
``core_clk`` registers and chain 41 through its ``hclk`` registers. In
functional mode ``scan_en`` is held low.

Traversal link
--------------

Traversal uses valid/ready per lane. At the top pins, lane ``l`` transfers in a
cycle in which ``trv{s}_valid[l]`` and ``trv{s}_ready`` are both high. A lane
whose valid is high while ready is low has not transferred, and the sender may
keep it, change it or withdraw it. ``trv{s}_ready`` is driven from a register.
A cycle in which at least one lane transfers is a beat.

``trv{s}_ready`` is low from the third cycle after ``core_rst_n`` falls until
the configuration copy has arrived after the reset, while the slice's
``ENABLE`` bit is clear, and while the slice has no room for more beats.

Credit links
------------

Dispatch, result and writeback use credits, because a valid/ready handshake
across the two spine stations would need a skid buffer of the round trip at
every station. The sender of a link sends one beat per credit that it holds.
The receiver gives credits as one-cycle pulses on the credit port, at most one
a cycle, and a beat can never be refused. A receiver never gives more than 15
credits that have not been used, because the unit's senders count up to 15.

Each end of a link drives an ``up`` signal, and the link is live while both
are high. The unit is the sender on dispatch and writeback, and the receiver
on results. The rules, which both ends obey:

1. An end drives ``up`` low while it is in reset, and holds it low for at
   least 32 cycles after its reset ends. The unit counts those 32 cycles from
   the cycle in which its configuration copy arrives after the reset. Once
   high, an end's ``up`` falls only at its reset.
2. The sender counts a credit pulse only in a cycle in which both its own
   ``up`` and the ``peer_up`` that it receives are high. Otherwise it clears
   its count. It sends a beat only while both are high and its count is above
   zero, and each beat takes one credit.
3. The receiver accepts a beat only in a cycle in which both its own ``up``
   and the ``peer_up`` that it receives are high, and discards it otherwise.
   While both are high it returns a credit in every cycle in which the
   credits that it has given and not yet seen used, added to the beats in its
   buffer, are fewer than its credit limit. When either is low it takes the
   given credits as zero.
4. Each end sees the other's ``up``, credits and beats in the order in which
   they were driven, with at most 8 cycles of delay one way. The unit's own
   delay from its pins to the slice logic is 3 cycles each way (the two
   stations and the slice's port register).

Rules 1 and 4 make every beat and credit that was in flight when a link went
down arrive while it is still down, so it is discarded. When the link comes up
again the receiver gives its free space as fresh credits, and the sender
starts from zero. A reset of either end therefore loses no beat that was
given a credit by the other end after the link came up, and never overfills a
buffer.

A warp's readout needs 4 writeback credits at once, so the writeback
receiver must be able to give at least 4. With a peer that returns each credit
in the cycle after the beat reaches it, full rate needs 9 credits on dispatch
and 12 on writeback, since a readout waits for all 4, and one more on either
link for every further cycle that the peer takes. The result buffer holds 9
beats, and ``RES_CREDITS`` (default 9) sets the result link's credit limit.
The register stores a value above 9 as 9, and a slice also takes a
``cfg_res_credits`` above 9 as 9. Fewer credits lower the rate and never lose
a beat.

Slice operation
---------------

Ingress and windows
~~~~~~~~~~~~~~~~~~~

A window is 64 slots, nominally two warps. Beat ``b`` (0 to 7) of a window puts
lane ``l`` in slot ``8b+l``. A lane without valid leaves its slot empty. A
window opens at its first beat and closes after its eighth beat, or when
``FLUSH_CYCLES`` consecutive cycles pass without a beat (a value of 0 acts as
1), counted against the value in force in each cycle. Its remaining slots
are then empty. A cycle counts as one without a beat whatever the cause,
``trv_ready`` low included, so a beat that arrives after exactly
``FLUSH_CYCLES`` idle cycles opens a new window, and one after fewer joins the
open window. Window order is the order in which windows open.

The record in slot ``8b+l`` is stored in bank ``(l+b) mod 8`` of the record
store at address ``{window, b}``. The store holds 16 windows. A window is free
again once dispatch has read its last record. When no window is free, or the
key buffer is nearly full, ``trv_ready`` falls, and the slice still accepts
the 6 beats that can be in flight after it falls.

Sort key and rank
~~~~~~~~~~~~~~~~~

The sort key of a slot is the 23-bit value ``{empty, hit-group ID, slot}``,
where ``empty`` is 1 for an empty slot. The merge network sorts the 64 keys of
a window in ascending order. The rank of a record is its position in that
order, so records of one hit group are ranked in slot order, and empty slots
rank last. The network also carries empty windows when no window is ready, so
that the last window of a batch always drains. An empty window is dropped at
dispatch and is never sent.

Dispatch schedule
~~~~~~~~~~~~~~~~~

Dispatch sends each window in ``B`` beats, where ``B`` is the largest number
of records in any bank of that window. Beat ``k`` (0 to ``B-1``) carries, from
every bank that holds more than ``k`` records of the window, its ``k``-th record
in rank order. The records of a beat are placed in lanes ``0`` to ``n-1`` in
ascending rank, and ``dsp_valid`` is high on exactly those lanes.
``dsp_first[l]`` is high on a valid lane whose hit-group ID differs from that
of lane ``l-1``, and always on lane 0 of a beat. On lanes without valid
``dsp_first`` is low and ``dsp_rec`` has no meaning. Windows are sent in window
order, and no beat holds records of two windows. A full window, with a record
in every slot, has 8 records in each bank and leaves in 8 beats of 8.

Because every beat that sustains 8 records a cycle reads each bank once, a
window's records leave in hit-group order only where the groups follow the
bank rotation. Examples, for a full window:

* Group 5 on lanes 0 to 3 and group 9 on lanes 4 to 7 in every beat. The
  rotation spreads each group over all banks, and the window leaves as 32
  records of group 5 in beats 0 to 3, then 32 of group 9 in beats 4 to 7.
* Lane ``l`` carries group ``l`` in every beat. The window leaves in exact
  group order, one group per beat.
* Groups spread at random over the lanes leave in rank order within each bank
  and within each beat, and a group can be split over two beats.

Restore
~~~~~~~

A result beat carries up to 8 results, each tagged with its thread index
``t``. Result ``t`` is written to bank ``t[2:0]`` at address ``t[9:3]`` of the
restore store, and counts towards warp ``t[9:5]``. The results of a beat are
taken in lane order, and a bank takes one result a cycle, so a beat whose
results fall in distinct banks is written in one cycle.

Each warp is in one of three states. While it is *filling* it counts the
results that it accepts. It becomes *full* at its 32nd, and *reading* when its
readout starts. It returns to filling, with a count of zero, once its fourth
beat has been read.

* A result for a full warp is the 33rd. It is dropped and sets ``ERR_EXTRA``.
* A result for a warp that is reading is dropped and sets ``ERR_BUSY``.
* The unit counts results and does not check that they are for 32 distinct
  lanes. A repeated thread is written again, the later result wins, and a
  lane that received no result reads the value left by an earlier warp.

A result is counted in the cycle after it reaches the slice pins, before it
is written, whether or not it waits in the result buffer. Measured at the slice
pins, a later result of a full warp is dropped with ``ERR_EXTRA`` up to 3
cycles before the warp's first writeback beat leaves, with ``ERR_BUSY`` from 2
cycles before its first beat up to 3 cycles before its last, and counted for
the warp's next round from 2 cycles before its last beat on. For a warp read
out at once, whose completing result beat reaches the pins in cycle ``c``,
that is ``ERR_EXTRA`` for a later lane of that beat and for cycles ``c+1`` to
``c+2``, ``ERR_BUSY`` for ``c+3`` to ``c+5``, and the next round from ``c+6``.
A warp that waits for credits or for another warp's readout stays full.

If the writeback link goes down during a readout, the beats not yet sent are
not sent, and the warp returns to full with its results still in the store. It
is read again from beat 0, in its turn, once the link is up and 4 credits are
held. A result for that warp is dropped with ``ERR_BUSY`` until the cycle in
which the slice sees the link down, and with ``ERR_EXTRA`` while the warp is
full again. The receiver therefore sees every warp whole, whatever its own
resets. A warp whose fourth beat has left the slice when the slice sees the
link down is not read again, and counts in ``WB_WARPS``.

A full warp is read out only once all of its 32 results have been written to
the store. When the readout is idle and the unit holds at least 4 writeback
credits, it takes the first warp whose results are all written, counting up
from the warp after the last one read and wrapping from 31 to 0, and sends its
4 beats on consecutive cycles. After a reset the count starts at warp 0, and
a readout cut short by the link going down does not move the starting point.
A warp whose results are all written is therefore read after at most 31
readouts of other warps. Beat ``m`` carries threads ``{warp, m, i}`` in lane
``i``, so ``wb_data[64*i +: 64]`` is the result of thread
``32*warp + 8*m + i``.

Without bank conflicts, the last beat of a lone warp leaves the slice 8 cycles
after the beat that carried its last result reached the slice, and the second
of two warps that complete on one result beat leaves 12 cycles after it.
Each further warp that completes on the same beat leaves 4 cycles after the
one before it. At the top pins each of these is 4 cycles longer, for the two
stations each way. With conflicts the unit is slower and loses nothing.

Register file
-------------

The register file is an AHB-Lite slave with a 4 KB window. Every register is
32 bits wide and every transfer completes with no wait state and an OKAY
response. Word transfers (``ahb_hsize`` = 2) read and write the register at
``ahb_haddr[11:2]``. Narrower writes are ignored and narrower reads return the
whole word. Addresses that hold no register, and the unused bits of every register,
read 0 and ignore writes.
``ahb_hburst`` and ``ahb_hprot`` are not used.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``STATUS``
     - RO
     - 
     - bit 0 ``CORE_RESET``: the core domain is in reset. It rises up to 4
       core and 3 ``hclk`` cycles after ``core_rst_n`` falls, and falls up to
       12 core and 3 ``hclk`` cycles after ``core_rst_n`` rises, so a master
       that reads it back to back sees 1 at every core reset
   * - 0x100 + 0x100*s
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``ENABLE``: slice ``s`` accepts traversal records
   * - 0x104 + 0x100*s
     - ``FLUSH``
     - RW
     - 0x40
     - bits [15:0] ``FLUSH_CYCLES``: idle cycles that close a window
   * - 0x108 + 0x100*s
     - ``RES_CREDITS``
     - RW
     - 0x9
     - bits [3:0]: credit limit of the result link. Values above 9 are
       stored as 9, and 0 stops the result link from giving credits
   * - 0x10C + 0x100*s
     - ``ERROR``
     - W1C
     - 0x0
     - bit 0 ``ERR_EXTRA``, bit 1 ``ERR_BUSY``
   * - 0x110 + 0x100*s
     - ``REC_IN``
     - RO
     - 0x0
     - records accepted from traversal, modulo 2^32
   * - 0x114 + 0x100*s
     - ``REC_OUT``
     - RO
     - 0x0
     - records dispatched, modulo 2^32
   * - 0x118 + 0x100*s
     - ``WB_WARPS``
     - RO
     - 0x0
     - warps written back, modulo 2^32

The control registers live on ``hclk``. The core domain holds a copy of them,
which a request/acknowledge synchronizer refreshes continuously, and the same
handshake brings back a snapshot of the counters and error bits. A write
reaches the core domain within 40 ``hclk`` cycles, and a read of a counter or
error bit returns a snapshot at most 40 ``hclk`` cycles old. Every control
register can be changed while traffic runs. A smaller ``RES_CREDITS`` takes
effect as credits are used, and no beat is lost.

An error bit is set in the core domain and cleared by writing 1 to it. The
clear travels to the core domain. After the write, reads return 0 for that bit
until an error of that kind occurs in or after the core cycle in which the
clear arrives, so an error in that same cycle leaves the bit set. Clears of one bit
written between two copies act as one.

Resets of one domain
--------------------

``core_rst_n`` alone clears the four slices and the stations, and every record
and result inside them is lost. The pin is registered at the southwest corner
and reaches the stations at the die edges through a second register, so the
unit acts on a reset 2 cycles after the pin and holds it for at least 3
cycles. In the cycle in which ``core_rst_n`` is first low and the 2 cycles
after it the unit still runs, and a transfer that completes at the pins in
those cycles is lost with the rest. From the third cycle on the unit is in
reset. The counters and error bits clear, and the core
copy of the control registers returns to the reset values. While the core
domain is in reset, ``trv_ready`` is low, no credit is returned, no beat is
sent and every ``up`` output is low. After the reset the core domain takes a
fresh copy of the control registers, and only then does ``trv_ready`` rise and
do the ``up`` outputs start their 32-cycle hold. ``STATUS.CORE_RESET``
reads 1 during a core reset and for a few cycles after it (Register file).
While it reads 1, and then until the first snapshot that follows, reads of
counters and error bits end at once and return 0. Writes to control registers
still take effect and reach the core domain after the reset.

``hresetn`` alone returns every control register to its reset value, clears
the pending error clears and the snapshot, so counters and error bits read 0
until the next snapshot. The core domain keeps its copy until the next
refresh, which brings it the reset values. Traffic is not stopped. While
``hresetn`` is low the register file ignores transfers and holds
``ahb_hreadyout`` high. A transfer whose address phase is in the first
``hclk`` cycle in which ``hresetn`` is high is taken normally.

Slice ports
-----------

A slice ``hgs_slice`` has the top's slice ports without the digit, with the
same rules, and these others. The slice is the hardened partition, and all of
its pins are on its spine-facing edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine, active low
   * - ``cfg_valid``
     - in
     - 1
     - the configuration copy has arrived
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.ENABLE``
   * - ``cfg_flush_cycles``
     - in
     - 16
     - ``FLUSH.FLUSH_CYCLES``
   * - ``cfg_res_credits``
     - in
     - 4
     - ``RES_CREDITS``
   * - ``ev_rec_in``
     - out
     - 4
     - records accepted from traversal this cycle
   * - ``ev_rec_out``
     - out
     - 4
     - records dispatched this cycle
   * - ``ev_wb_warp``
     - out
     - 1
     - a warp's fourth writeback beat left this cycle
   * - ``ev_err_extra``
     - out
     - 1
     - a 33rd result was dropped this cycle
   * - ``ev_err_busy``
     - out
     - 1
     - a result for a reading warp was dropped this cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Every slice input lands in a port register and every output leaves from one.
At the slice pins the traversal sender may send up to 6 beats after
``trv_ready`` falls, and every one is accepted. ``rst_n`` must be held low for
at least 3 cycles, which the top always does. The slice acts on it one cycle
after its pin, so a transfer in the first low cycle or the next is lost with
the rest. The ``cfg_*`` inputs are
static while ``cfg_valid`` is low and may change at any time after.
