.. ----------------------------------------------------------------------------
.. spec.rst  Vouzela-FW block specification
.. ----------------------------------------------------------------------------

=========================================
Vouzela-FW Stateful Frame Firewall
=========================================

1 Design
========

Vouzela-FW sits on the 256-bit AXI4-Stream that the gateway's switch core
aggregates from all its ports. Every frame is held in a delay line for a fixed
number of cycles while a lookup decides it. A permitted frame leaves on the
egress stream with its verdict in TUSER, and every other frame is removed.

A header extractor takes the first ``PARSE_WINDOW_BYTES`` of each frame,
chooses one of eight profiles by EtherType and selects 16 key bytes and 4
freshness bytes through a byte crossbar. A perfect-hash lookup turns the
128-bit key into an entry index and compares the stored key. A flow-state unit
polices the entry's frame count per time window, checks the frame's freshness
value against the last accepted one, opens and closes connection entries and
writes the state back. An aging sweep closes idle connections in spare state
reads. Software loads the tables and reads the drop counters over APB.

The block is one flat level, ``vouzela_fw``, in ASAP7 with the metal stack cut
to M7. The core clock ``clk`` runs at 850 MHz and the APB clock ``pclk`` at
100 MHz, asynchronous to it.

1.1 Units
---------

The RTL has one module per file. The units are listed below.

=================== ===========================================================
Unit                Function
=================== ===========================================================
``fw_ingress``      capture register at the pins, frame start and end, one-beat
                    frames, ``s_axis_tready``
``fw_parse_window`` parse window, EtherType and VLAN tag, profile number
``fw_byte_xbar``    20 selected bytes in two stages (within and across groups
                    of eight lanes)
``fw_hash``         bucket and base index
``fw_lookup``       displacement read, entry index, key and policy banks, key
                    compare
``fw_flow_state``   state pipeline with two-deep bypass, policing, freshness,
                    connections, verdict
``fw_aging``        sweep pointer, aging operations in free state slots
``fw_delay_line``   32-beat line, release timing, verdict FIFO, frame removal,
                    egress slice
``fw_apb_if``       APB slave and request side of the clock-domain handshake
``fw_csr``          registers, time base, table access engine, counters
``fw_sram_sp``      wrapper of the single-port macros, clock gated by
                    the access enable
``fw_sram_1r1w``    wrapper of the register-file macros, each port clock
                    gated by its enable except in the delay line
``fw_clock_gate``   wrapper of the clock gate cell
``fw_sync``         two-flop synchronizer
``fw_reset_sync``   reset synchronizer with test bypass
``fw_reset_bypass`` test bypass of a reset synchronizer from kit cells
                    (release 1.1)
=================== ===========================================================

1.2 Parameter
-------------

``PARSE_WINDOW_BYTES`` sets the parse window. It is a multiple of 32 from 96
to 160. It was planned at 128 and is set to 160, the value that comes nearest
the planned 50,000 cells: the first synthesis gave 32,281 cells at 128 bytes
and 35,319 at 160 (records in the run table). The count stays short of the
plan at the end of the range, while the standard-cell area (5,347 um2) matches
the planned 5,500 um2, so the plan counted the same logic in smaller cells
(0.11 um2 a cell on average, against 0.15 um2 in the synthesized netlist). The
planned count is therefore corrected to the design's own at 160 bytes: 35,400
cells after synthesis and 48,400 placed with scan, the clock tree and repair
(run table, R18). The window holds ``W = PARSE_WINDOW_BYTES / 32`` beats, and
the fixed delay is ``L = 14 + W`` cycles (18 at 128 bytes, 19 at 160 bytes).

2 Frame Stream
==============

2.1 Beats and lanes
-------------------

A beat carries 32 bytes. Byte ``k`` of a frame is in beat ``k / 32`` on lane
``k mod 32``, which is ``tdata[8*lane+7 : 8*lane]``. ``tkeep[lane]`` marks a valid
byte. Every beat but the last of a frame has all 32 keep bits set, and the last
beat's valid bytes start at lane 0 and are contiguous. ``tlast`` marks the last
beat. ``s_axis_tuser[10:0]`` carries the switch core's source port and class
and must be equal on every beat of a frame. The block passes TDATA, TKEEP,
TLAST and ``s_axis_tuser`` through unchanged.

A frame starts with the first beat after reset or after a beat with ``tlast``.
A frame that ``rst_n`` cut on the ingress side is not resumed: the next beat
after reset starts a new frame.

2.2 Egress TUSER
----------------

``m_axis_tuser`` holds the same value on every beat of a frame, as below.

=============== ========= ====================================================
Bits            Field     Value
=============== ========= ====================================================
``[10:0]``      source    ``s_axis_tuser[10:0]`` of the same beat
``[20:11]``     index     entry index of the lookup, 0 when no profile matched
``[28:21]``     tag       policy tag of the entry on a hit, else 0
``[31:29]``     code      verdict code (section 7)
=============== ========= ====================================================

3 Header Extraction
===================

3.1 Parse window
----------------

The parse window holds bytes 0 to ``PARSE_WINDOW_BYTES - 1`` of a frame. A byte
beyond the frame's end, or with its keep bit clear, reads as zero. The window
is complete when beat ``W - 1`` has arrived, or at the frame's last beat if the
frame is shorter.

3.2 Profile choice
------------------

Bytes 12 and 13 form the outer EtherType, byte 12 first. When it is 0x8100 the
frame is tagged, and the EtherType that chooses the profile is bytes 16 and 17.
Otherwise the outer EtherType chooses. The frame takes the lowest-numbered
profile ``p`` whose ``MATCH.VALID`` is set and whose ``MATCH.ETHERTYPE`` equals
that EtherType. A frame that matches no profile is dropped with code 1.

3.3 Selected bytes
------------------

Each profile has 20 selectors. Selector ``s`` gives an offset, a mask and a tag
shift bit. The byte it selects is

    ``byte(s) = window[OFFSET + 4 * (TAG_SHIFT and tagged)] and MASK``

and reads as zero when that position lies at or beyond ``PARSE_WINDOW_BYTES``.
The tag shift lets one profile serve tagged and untagged frames, whose fields
behind the EtherType lie four bytes apart.

Selectors 0 to 15 form the key, with selector ``s`` at ``key[8s+7 : 8s]``.
Selectors 16 to 19 form the 32-bit freshness value ``F``, with selector 16 as the
most significant byte, as a counter is sent in network order.

A frame uses the profile registers as they are when its first beat enters the
window. A register write performed while a frame is in its window gives that
frame either the old or the new value of each written register.

4 Lookup
========

4.1 Hash
--------

The key is extended with two zero bits to 130 bits and cut into 13 chunks
``c[i] = key[10i+9 : 10i]``. With the 32-bit ``HASH_SEED`` ``S``, chunk sums are
taken modulo 1024 and folded with rotations:

    ``a[i] = (c[i] + S[9:0]) mod 1024``

    ``b[i] = (c[i] + S[19:10]) mod 1024``

    ``bucket = XOR over i of rotl10(a[i], i mod 10)``

    ``base = XOR over i of rotl10(b[i], (3i + 5) mod 10)``

``rotl10(x, n)`` rotates a 10-bit value left by ``n``. ``S[31:20]`` is reserved
and ignored. The additions make the hash depend on the seed in a way that an
XOR would not, so the table compiler can try another seed when a bucket cannot
be placed. A frame uses ``HASH_SEED`` as it is at the edge that registers its
bucket and base (9).

4.2 Entry index
---------------

The displacement ``d`` of the bucket is read from the displacement table, and
the entry index is ``index = base XOR d[9:0]``. Bits ``d[15:10]`` are reserved and
written as zero. The offline compiler assigns the flows of each bucket, largest
bucket first, the smallest displacement that sends every key of the bucket to
a free entry. An unused bucket keeps displacement 0.

4.3 Hit
-------

A frame hits when the stored key of its entry equals its key, the entry's
policy has ``VALID`` set, and the policy's ``PROFILE`` equals the frame's
profile number. Otherwise it misses and is dropped with code 2. The profile
check keeps a frame of one EtherType from matching an entry written for
another with the same selected bytes.

5 Tables
========

5.1 Organization
----------------

The tables are held in 24 macros, as below. The contents are not reset.

============ ================= ======================== ====== ================
Table        Entries x bits    Macro                    Count  Bank select
============ ================= ======================== ====== ================
displacement 1,024 x 16        ``fakeram_256x64``       1      four per word
key          1,024 x 128       ``fakeram_256x128``      4      ``index[9:8]``
policy       1,024 x 64        ``fakeram_256x64``       4      ``index[9:8]``
flow state   1,024 x 64        ``fakeregfile_128x64``   8      ``index[9:7]``
delay line   32 x 300          ``fakeregfile_32x46``    7      by lane
============ ================= ======================== ====== ================

Displacement word ``w`` holds the displacements of buckets ``4w`` to ``4w+3``,
bucket ``4w+j`` in bits ``[16j+15 : 16j]``.

5.2 Policy word
---------------

=========== ============== ====================================================
Bits        Field          Meaning
=========== ============== ====================================================
``[2:0]``   ``PROFILE``    profile number that the entry serves
``[3]``     ``VALID``      entry in use
``[4]``     ``POLICE``     frame count limited per window
``[5]``     ``FRESH``      freshness check on
``[6]``     ``CONN``       connection entry, closed by aging
``[7]``     ``OPENER``     a frame may open the closed connection
``[15:8]``  ``TAG``        policy tag, copied to TUSER
``[23:16]`` ``RATE``       frames allowed per window
``[33:24]`` ``WINDOW``     window length in ticks
``[63:34]`` reserved       written as zero
=========== ============== ====================================================

5.3 Flow-state word
-------------------

=========== ================ ==================================================
Bits        Field            Meaning
=========== ================ ==================================================
``[31:0]``  ``LAST``         last accepted freshness value
``[39:32]`` ``COUNT``        frames passed in the current window, saturating
``[50:40]`` ``WSTART``       tick at which the window started
``[61:51]`` ``SEEN``         tick of the last passed frame
``[62]``    ``LAST_VALID``   ``LAST`` holds an accepted value
``[63]``    ``OPEN``         connection open
=========== ================ ==================================================

Software writes a state word before it enables the entry. All zeros is a
closed, unused state. The tick fields ``WSTART`` and ``SEEN`` must be written at
or up to 1,023 ticks behind ``NOW``. A field ahead of ``NOW`` reads as 1,024
ticks old or more, so the next sweep visit pins it (6.3): its window counts as
expired, and an open connection is closed at the first visit with
``CTRL.AGE_ENABLE`` set. A core reset restarts ``NOW`` at 0 while the table
keeps its words, so it marks every entry as kept, and the tick fields of a
kept entry count as 1,024 ticks old or more until its next write-back (6.3).

6 Flow State
============

6.1 Time base
-------------

A prescaler counts ``clk`` cycles from 0 to ``TIME_PRESCALE`` and then gives a
tick. ``NOW`` is an 11-bit tick count that wraps. Differences of ticks are
taken modulo 2048, and the sweep of 6.3 keeps every field that was written
behind ``NOW`` within 1,024 ticks of it, so windows and timeouts up to 1,023
ticks are exact. An
operation uses the ``NOW`` of the cycle in which it computes its new state,
which ends at its write-back edge R + 2 (6.4). A tick lasts
``TIME_PRESCALE`` + 1 core cycles. After a core reset the first tick comes
``TIME_PRESCALE`` + 1 cycles after the core leaves reset. A ``TIME_PRESCALE``
written at or below the running count gives the next tick in the next cycle.
The reset value gives a tick of 1 us at
the release's core clock except on release 2.0, where software writes the
clock in MHz less one before it enables the block (16.6):

======= ============ =============== ================= ===================
Release Core clock   Reset value     Tick from reset   Software writes
======= ============ =============== ================= ===================
1.0     850 MHz      849             1 us              nothing
1.1     850 MHz      849             1 us              nothing
2.0     1 GHz        849             0.85 us           999 after each reset
2.1     1 GHz        999             1 us              nothing
======= ============ =============== ================= ===================

6.2 Frame update
----------------

A frame that hits while the block is enabled is judged against the policy
``P`` and the state ``T`` of its entry in the order below. The state written back
is ``T`` with the changes named.

1. ``closed = P.CONN and not T.OPEN``. When ``closed`` and not ``P.OPENER``, the
   frame is dropped with code 5 and the state is unchanged.
2. The window rolls when ``closed``, or when ``(NOW - T.WSTART) mod 2048`` is at
   least ``P.WINDOW``. A rolled window has ``COUNT = 0`` and ``WSTART = NOW``.
3. When ``P.POLICE`` and ``COUNT >= P.RATE``, the frame is dropped with code 3. The
   rolled window is written back.
4. When ``P.FRESH``, ``T.LAST_VALID``, not ``closed``, and ``(F - T.LAST) mod 2^32``
   is not in 1 to 2^31 - 1, the frame is dropped with code 4. The rolled window
   is written back. A repeated or older value is a replay.
5. Otherwise the frame passes with code 0. ``COUNT`` is incremented (it stays
   at 255), ``SEEN = NOW``, and ``OPEN`` is set when ``P.CONN``. When ``P.FRESH``,
   ``LAST = F`` and ``LAST_VALID`` is set.

Policing counts passed frames only. Opening a closed connection discards its
old freshness value, so a peer that restarted its counter is accepted again.
A miss, a frame without a profile and a frame while the block is disabled leave
the state unchanged. After a core reset the tick fields of the entry are
those of 6.3.

6.3 Aging
---------

The sweep visits entries 0 to 1,023 in turn, one in each aging operation, and
runs whenever a slot is free. ``AGE_POINTER`` shows the next entry. After a
core reset the sweep takes entry 0 in the first free slot. The sweep
visits each entry within 2,048 cycles plus the cycles taken by APB state
operations, so with ``TIME_PRESCALE`` of 3 or more each entry is visited at
least once per 1,023 ticks.

Each visit keeps the tick fields of a silent entry from wrapping. A ``WSTART``
or ``SEEN`` whose age ``(NOW - field) mod 2048`` is 1,024 or more is set to
``NOW - 1024``. Such a window has expired and such an entry is idle past every
timeout, and both stay so however long the entry is silent, so the policing
and idle decisions match those of an unbounded time base. Without these
visits a flow silent for 2,048 ticks would find its old window current again
and could be dropped with code 3.

When ``CTRL.AGE_ENABLE`` is set, a visit also closes idle connections. An
entry with ``OPEN`` set whose ``(NOW - SEEN) mod 2048`` is at least
``AGE_TIMEOUT`` gets ``OPEN`` cleared, and the ``AGED`` counter is incremented.

A core reset leaves the table's words in place while ``NOW`` restarts at 0,
and their tick fields would then read as recent. The reset therefore sets a
kept flag for each of the 1,024 entries, held in registers beside the table.
An operation that takes a kept entry's word from the register file reads
both tick fields as ``NOW - 1024``. Its window has therefore expired, since
``P.WINDOW`` is at most 1,023, and a sweep visit finds an open entry idle,
since ``AGE_TIMEOUT`` is at most 1,023. Frames make no idle test (6.2). The
entry's next write-back clears the flag and writes each tick field that the
operation does not set itself as ``NOW - 1024``, as a visit pins an old field.
A judged frame, an aging operation and an APB write write back (6.4). An APB
read returns a kept word with both tick fields as ``NOW - 1024`` and its other
fields as stored, and a read, a miss, a frame without a profile and a frame
while the block is disabled leave the entry kept. The flag is read with the
register file's data, and a state taken from the bypass is never kept, since
the write-back that put it there cleared the flag.

6.4 State pipeline
------------------

The flow-state table is updated through one pipeline that carries four kinds
of operation: frame, aging, APB read and APB write. Each operation reads its
entry at its slot edge R. A judged frame, an aging operation and an APB write
write the entry back at R + 2, while an APB read and a frame that is not
judged write nothing. A frame's R is fixed by its lookup (edge 10). Frames use
at most every other slot. Every frame of two beats or more takes its slot,
whatever its verdict, and a one-beat frame takes none (7.2). A slot without
a frame goes to a pending APB operation, else to the sweep's aging operation.

Two operations on one entry can therefore be one or two cycles apart. The
register file has not yet been written for either of them, so the state is
taken from a bypass that holds the states written at the last two edges with
their indices, newest first. Each bypass stage is valid only after a
write-back, and a core reset clears both. An operation whose index matches the
valid newest takes it, else one matching the valid second takes that, else the
read data. The update runs
from the registered read data through the bypass to the write data and the
bypass register in one cycle.

Every operation sees the result of every operation with an earlier slot and of
none with a later one. The outcome on one entry therefore follows the slot
order. An APB read returns the state after every earlier operation. An APB
write replaces the whole word. A frame that meets an APB write on its entry is
judged on the state either before or after the write, as the slots fall, and
never on a mix. A frame that meets an aging operation is judged before or
after it. If it is judged after, a closed entry has been opened or refused as
in 6.2. If before, the passed frame has renewed ``SEEN``, so the aging
operation finds the entry active and leaves it open, unless ``AGE_TIMEOUT`` is
so small that a tick between the two operations already makes the entry
idle.

7 Verdict and Counters
======================

7.1 Verdict codes
-----------------

==== ============== ==========================================================
Code Name           Cause
==== ============== ==========================================================
0    ``PASS``       passed every check
1    ``NO_PROFILE`` no profile matched the EtherType
2    ``MISS``       key, ``VALID`` or ``PROFILE`` did not match
3    ``RATE``       frame count of the window exhausted
4    ``REPLAY``     freshness value not newer than the last accepted
5    ``CLOSED``     connection closed and the entry may not open it
6    ``SHORT``      frame of one beat
7    ``DISABLED``   ``CTRL.ENABLE`` clear
==== ============== ==========================================================

A frame with code 0 leaves on egress. With ``CTRL.MONITOR`` set, frames with
codes 1 to 5 leave as well, carrying their code, and update state exactly as
when they are dropped. Frames with codes 6 and 7 are always removed.
``CTRL.ENABLE`` and ``CTRL.MONITOR`` are sampled when the verdict is formed.

7.2 One-beat frames
-------------------

A frame of one beat cannot hold an Ethernet header and would break the lookup
rate, since such frames can arrive in every cycle. It takes no lookup slot and
no verdict FIFO entry. The ingress counts it in ``COUNT6`` when it arrives,
whatever ``CTRL.ENABLE`` is, and the delay line removes it at its release time,
because a first beat that also carries ``tlast`` is recognized at the head.

7.3 Counters
------------

``COUNT0`` to ``COUNT7`` count frames by verdict code and ``AGED`` counts aging
closures. They are 32 bits wide and wrap. A write clears a counter. An
increment in the cycle of the clear is kept, so the counter then reads 1. A
read returns the value in the cycle in which the core performs it, and an
increment in that cycle shows at the next read.

8 Delay Line
============

8.1 Release
-----------

Each accepted beat is written into a 32-beat line. A beat that transfers on
``s_axis`` at edge ``t`` is due on ``m_axis`` at edge ``t + L``. A frame's first
beat leaves at the later of its due edge and the arrival of its own verdict at
the head of the verdict FIFO, and every beat leaves in order. A beat of a
removed frame leaves the line at the same time without a transfer.

While ``m_axis_tready`` stays high from a beat's acceptance to its departure,
and the window beats of its frame arrived without a ``s_axis_tvalid`` gap, the
beat transfers exactly ``L`` cycles after it was accepted. A gap of ``g``
cycles inside the window delays that frame's verdict, and the frame and the
beats behind it, by up to ``g`` cycles.

8.2 Ingress ready
-----------------

``s_axis_tready`` is low only when a beat accepted in that cycle would leave
later than its due edge with egress ready from then on, or the core is in
reset. Its rule counts the beats in the line that have not yet been read. A
beat held past its due edge by an egress stall or a late verdict keeps one
more beat ahead of every new beat, and each such beat removes one cycle of
ingress ready. A stall of ``k`` cycles of ``m_axis_tready`` in a full stream
therefore costs ``k`` cycles of ``s_axis_tready``, and with ``m_axis_tready``
always high the stream is accepted in every cycle. The rule keeps at most
``L - 1`` unread beats in the line, so its 32 entries never fill. A frame whose
window is still incomplete never holds ``s_axis_tready`` low by itself,
because the beats that complete it fit within that count.

8.3 Bit map
-----------

A lane is 9 bits, ``{tkeep[i], tdata[8i+7:8i]}``. The seven macros hold a beat
as below. Bits not listed are written as zero.

===== ======== ===============================================================
Macro Position Bits
===== ======== ===============================================================
DL0   west     lanes 0 to 4 at ``[9j+8:9j]``, j = lane
DL1   west     lanes 5 to 9 at ``[9j+8:9j]``, j = lane - 5
DL2   west     lanes 10 to 14 at ``[9j+8:9j]``, j = lane - 10
DL3   centre   lanes 15 to 17 at ``[26:0]``, ``tlast`` at ``[27]``, ``tuser`` at
               ``[38:28]``
DL4   east     lanes 18 to 22 at ``[9j+8:9j]``, j = lane - 18
DL5   east     lanes 23 to 27 at ``[9j+8:9j]``, j = lane - 23
DL6   east     lanes 28 to 31 at ``[9j+8:9j]``, j = lane - 28
===== ======== ===============================================================

8.4 Egress slice
----------------

The line's read data is registered in the register file's own output stage
and then in the egress register that drives ``m_axis``. ``m_axis_tready``, or an
empty egress register, enables the egress register and the advance of the
read stage directly. The read data
of a register file holds while its read enable is low.

9 Pipeline
==========

The edges of a frame are counted from the edge at which its first beat
transfers on ``s_axis`` (edge 0), for a 128-byte window and a frame of four beats
or more without gaps.

===== ========================================================================
Edge  Event
===== ========================================================================
0-3   beats 0 to 3 in the capture register
1     beat 0 in the window, profile number registered
4     window complete
5     crossbar stage 1 registered
6     crossbar stage 2 registered, key and freshness value
7     bucket and base registered
8     displacement macro takes its address
9     entry index registered
10    key, policy and state macros take their address (slot R)
11    key compare result, policy and state read data registered
12    state write-back, bypass register, verdict registered (R + 2)
13    verdict in the verdict FIFO
14-15 reserve
16    delay line takes the read address of beat 0, whose data then stands in
      the register file's output stage
17    beat 0 in the egress register
18    first transfer on ``m_axis``
===== ========================================================================

A frame of ``n < W`` beats completes its window at edge ``n`` and runs each later
step ``W - n`` edges early. A 160-byte window adds one edge from edge 4 on. The
lookup takes one key every two cycles, which is the rate of 64-byte frames,
and frames of two beats or more can never bring keys closer than that.

10 Register Access
==================

10.1 APB
--------

The APB slave runs on ``pclk``. Each access crosses to ``clk`` through a
four-phase request and acknowledge handshake with two-flop synchronizers. The
address, write data and direction are held in ``pclk`` registers while the
request is up, and the read data and error flag are held in ``clk`` registers
while the acknowledge is up. ``apb_pready`` rises once the acknowledge is seen,
so every access has wait states, and a new request is raised only after the
previous acknowledge has fallen. The register map is in the interface
description.

10.2 Table access
-----------------

Tables are reached through four staging registers and a command register. A
write to ``TABLE_CMD`` with ``WRITE`` set copies the staging registers into the
table word. With ``WRITE`` clear it copies the table word into the staging
registers. The APB write to ``TABLE_CMD`` completes only when the table
operation is done, so a following read of the staging registers returns the
table word.

The key, policy and displacement macros are single-port. The table engine
uses a cycle in which no lookup reads that table. A lookup that reads the
word in a later cycle sees the new contents and one that read it earlier the
old. Key and policy are separate tables, so an entry is changed safely by
writing its policy with ``VALID`` clear, then its key, then its policy with
``VALID`` set. State operations go through the state pipeline (6.4).

11 Clocks, Resets and Modes
===========================

11.1 Clocks
-----------

=========== ========== ========== ============================================
Clock       Mode       Period     Relation
=========== ========== ========== ============================================
``clk``     ``func``   1.176 ns   asynchronous to ``pclk``
``pclk``    ``func``   10 ns      asynchronous to ``clk``
both        ``shift``  10 ns      from their own ports, timed together
=========== ========== ========== ============================================

``pclk`` may stop between APB accesses while neither reset is asserted.

11.2 Resets
-----------

Both resets are active low. Each passes through two plain flip-flops of its
own clock before it drives any register, so that its assertion and its release
are both timed and all registers of a domain enter and leave reset on the same
edge. Registers then use a synchronous reset. The raw reset port also closes
the domain's handshake outputs at once: ``s_axis_tready`` and ``m_axis_tvalid``
fall with ``rst_n``, and ``apb_pready`` with ``presetn``. They reopen only after
the internal reset has ended. Both clocks run during either reset.

=========== ============ =====================================================
Reset       Minimum      Effect alone
=========== ============ =====================================================
``rst_n``   4 ``clk``    The core returns to its reset state. Registers,
            cycles       counters, the time base and the sweep pointer clear,
                         and the delay line and verdict FIFO empty, so frames
                         inside are lost. An egress frame in progress ends with
                         ``m_axis_tvalid`` low and no ``tlast``, and the receiver
                         discards it. The table macros keep their contents,
                         and every flow-state entry is marked kept (6.3).
                         A state update is written only if its write-back edge
                         comes before the edge at which the core enters reset
                         (the third ``clk`` edge with ``rst_n`` low).
                         APB accesses that reach the core while it is in reset
                         end with ``apb_pslverr`` and have no effect. An access
                         already performed completes normally.
``presetn`` 4 ``pclk``   The APB slave returns to idle and an access in progress
            cycles       is abandoned. The registers that hold a request are not
                         reset, so an access whose request the core has seen is
                         performed as issued and its effect stays. The core and
                         the streams run on.
=========== ============ =====================================================

The acknowledge side of the handshake is cleared by the handshake and not by
``rst_n``, so an access that the core performed just before ``rst_n`` asserts
still completes without error. The response of the core to a request carries
whether the access was performed.

In ``shift`` mode ``test_mode`` passes each reset port straight to the
domain's registers, past both stages. From release 1.1 this select is drawn
from two kit cells in ``fw_reset_bypass``, as the clock gate is: an INVx1 for
the inverted ``test_mode`` and an AO22x1 whose output is the domain's
active-low reset, ``test_mode & reset_n_in | ~test_mode & ~stage_second``.
With ``test_mode`` at 0 the product on the port's input is 0, so no timing
arc leads from the port through the cell and the port reaches the registers
only through the synchronizer. In release 1.0 the select was written as a
multiplexer in RTL, and synthesis built the core's from one OA222 with a
consensus term, ``(rst_n | stage_second_n)``, through which ``rst_n`` kept an
arc to all 3,677 reset endpoints of the core in functional mode, although the
function did not depend on it. Case analysis cannot remove such an arc, so the
raw port was timed to those registers under its exception and the crossing
check could not take the reset as synchronized. Fixed cells keep the
structure through synthesis and any later change of the netlist.

11.3 Modes
----------

In ``func`` mode ``test_mode`` and ``scan_en`` are low. In ``shift`` mode both are
high. ``test_mode`` bypasses the reset synchronizers so the reset ports reach
the registers directly, and ``scan_en`` opens every clock gate.

12 Test
=======

Every flop but the reset and synchronizer stages is replaced by a scan flop
after the floorplan. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location within 10% of their mean length. A hop between ``clk`` and
``pclk`` flops passes through a lockup latch of the launching clock. No chain
ends on a synchronizer's first stage. In the RTL the scan outputs are tied low.

13 Floorplan
============

13.1 Outline
------------

The outline is a 2.5:1 rectangle at 46% utilization. The flow derives it from
the synthesized netlist, counting each flop at the area of the scan flop that
replaces it, plus the 24 macros:

========================== ============ ======= ==================
Item                       Area (um2)   Count   Source
========================== ============ ======= ==================
``fakeram_256x128``        1,404.5      4       16.72 x 84.0 um
``fakeram_256x64``         702.2        5       16.72 x 42.0 um
``fakeregfile_128x64``     280.9        8       8.36 x 33.6 um
``fakeregfile_32x46``      102.1        7       6.08 x 16.8 um
macros                     12,091       24
standard cells, with scan  6,286        35,098  synthesis at 160 bytes
========================== ============ ======= ==================

At 46%, 18,377 um2 of cells and macros needed 39,950 um2 of core. With a
1.08 um margin on each side and a 2.5:1 die, the first outline was
319.7 x 128.0 um (core 317.5 x 125.8 um), as the first placed run gave (run
table, R03).

The outline was fixed at RTL freeze from the placed and routed design of the
first full pass (run table, R14), which holds the clock tree, the repair
buffers and the taps. Its cells, taps and macros take 19,906 um2 (7,565 um2
of cells, 250 um2 of taps and 12,091 um2 of macros, 49.8% of that core). At
46% they need 43,274 um2 of core. With the 1.08 um margin and the core snapped
to whole rows (0.27 um) and sites (0.432 um), the frozen die is
332.64 x 133.11 um, a ratio of 2.499 and a die area of 44,278 um2. The
floorplan keeps this outline from then on.



13.2 Bands
----------

The die is organized in three bands.

- The macro row along the north edge, 86 um tall, holds key bank b and policy
  bank b side by side (K0 P0, K1 P1 from the west, K2 P2, K3 P3 from the east),
  the eight state register files in two columns of two pairs on each side of
  the centre, and the displacement macro at the centre. The west macros face
  east and the east macros face west, so that their M4 pins face the logic at
  the centre, and a 5.4 um channel in front of each pin edge is kept free of
  logic for the hold buffers of the macro pins. Each macro has a 1.08 um halo.
- The centre band holds the crossbar, hash, lookup, flow-state, aging and
  register logic, between the state register files.
- The stream band along the south edge holds the seven delay-line macros on
  the core edge, clear of it by their 1.08 um halo, each over the lanes whose
  bits it stores (DL3 over the control group) and centred under the nearest
  M7 supply pair. Like every macro they keep a 5.4 um channel free of logic
  in front of their pin edge. The capture and egress registers of each lane
  sit beside and above the macros, within about 20 um of their pins, and the
  pins below a macro reach them over it on M5.

13.3 Pins
---------

Every stream pin is on the south edge on M5 at a 0.48 um pitch, lane 0 at the
west. Lane i places ``s_axis_tdata[8i+7:8i]``, ``s_axis_tkeep[i]``,
``m_axis_tdata[8i+7:8i]`` and ``m_axis_tkeep[i]`` side by side, and the control
group (valid, ready, last and user of both streams) sits between lanes 15 and
16, so that ``m_axis_tready`` and ``s_axis_tvalid`` reach both halves over half
the die width. The APB, clock, reset and test pins form one group at the
centre of the north edge. The flow writes the order of all pins as a
hand-off view.

14 Power Grid
=============

The grid uses M1 and M2 rails, vertical M5 straps, horizontal M6 straps and
vertical M7 straps. No layer lies above M7, so the block's supply pins are the
ends of the M7 strap pairs on the north and south edges, where the top-level
grid meets them, and the static drop is judged with each rail fed there
alone.

14.1 Layers
-----------

The table below gives each layer of the grid.

=========== ========= =============== ===========================================
Layer       Width     Pitch           Use
=========== ========= =============== ===========================================
M7          0.544 um  12 um per pair  VDD at 12k + 5.4 um, VSS at 12k + 6.6 um
                                      from the west edge, edge to edge, with the
                                      supply pins at their ends
M7          0.544 um  12 um per pair  inner pairs 6 um east of those, ending at
                                      the core edge, so not pins (all M7 straps
                                      23.0% of tracks)
M6          0.416 um  10.8 um         horizontal, VDD 0.5 um inside both core
                                      edges, and one more VSS stripe 0.64 um
                                      inside the outermost VDD stripe at each
                                      edge
M6          0.288 um  2.16 um         the lowest 25.9 um of the core, over the
                                      delay-line slices (all M6 straps 18.0% of
                                      tracks)
M5          0.6 um    5.4 um          vertical conductance beside M7, at 2.7 um
                                      over the macros
M5          0.6 um    1.35 um         over each delay-line slice, VSS at 1.69,
                                      3.04 (the centre column) and 4.39 um and
                                      VDD at 2.365, 3.715 and 5.065 um from the
                                      slice's west edge
M1, M2      rails     0.27 um rows    standard-cell rails
=========== ========= =============== ===========================================

A track counts as taken by a strap when a minimum-width wire on it would
come closer to the strap than the spacing rule allows, which is 0.072 um next
to any wire wider than 0.032 um on M6 and M7. Each crossing of a 0.416 um M6
stripe and an M7 strap has 35 V6 cuts, and a 0.288 um stripe 21, at a
0.08 um cut pitch that keeps the cuts 48 nm apart against the 45 nm of the V6
spacing rule.

14.2 Budget
-----------

The drop is judged at the slow corner, where the limit is 3% of 0.63 V,
18.9 mV per rail, with the power of the testbench's workload at that corner.
The macros have typical views only, so each draws its typical Liberty power
plus the requirements' figure for its kind (3, 2, 1.5 and 1 mW), which the
sign-off limits add to it, at 0.63 V. The grid was derived at the typical
corner, 0.7 V, where the workload draws 101 mW,
144 mA per rail, of which the macros take 84.4 mW: 40.0 mW in the seven
delay-line slices (5.7 mW each on 6.1 x 16.8 um, since they are clocked in
every cycle of traffic), 17.7 mW in the eight state register files and
26.7 mW in the key, policy and displacement macros.

For a load spread evenly over a die of height H = 133.1 um and width
W = 332.6 um, fed along both long edges, the worst drop is
``I R H / (8 W)``, 7.2 mV for each ohm per square of the vertical metal of one
rail. M7 gives each rail 2 x 0.544 um in 12 um (9.1%, 4.4 ohm/sq at
0.401 ohm/sq). M5 at 0.6 um in 5.4 um gives 11.1% (4.2 ohm/sq at
0.463 ohm/sq), so the two together are 2.15 ohm/sq and the even part of the
load drops about 15.5 mV. With the first M5 width of 0.312 um they were
2.85 ohm/sq and 20.5 mV, which left no room for the macros.

14.3 First Sign-off Drop
------------------------

The first full sign-off on the frozen outline (run table, R15) measured
30.4 mV on VDD and 41.2 mV on VSS. The drop was split with
``scripts/ir_decompose.py``, which solves the run's own resistive network
with the run's instance powers (it agrees with the run within 0.004 mV) and
gives, by reciprocity, each resistor's share of the drop at a probe node. The
table below gives the shares in mV at the worst point of each rail and at
the worst point above the stream band. The feed region is the M7 within
6 um of the north and south edges.

=================== ============== ============== ================
Part                VDD, DL5       VSS, DL2       VSS, state bank
=================== ============== ============== ================
M7 feed region      6.1            8.1            9.4
M7 run              6.0            9.4            9.0
M6                  8.2            10.0           5.5
M5                  3.3            5.8            3.6
V6                  2.5            2.3            1.9
V4, V5              1.8            1.8            0.5
macro pins (M4)     1.9            3.0            0.8
cell rails and V1   0.6            0.8            0.7
total               30.4           41.2           31.4
=================== ============== ============== ================

The delay-line slices caused 24.5 mV of the VDD figure and 31.3 mV of the VSS
figure. Each slice sat 10.8 um above the core edge, so its 8 mA rode M7 from
12 to 29 um above the south pins, and it reached the M7 pairs sideways on two
0.288 um M6 stripes of each rail. VSS read 11 mV more than VDD for three
reasons. The M6 pattern puts VDD 0.5 um inside both core edges, but the
outermost VSS stripe at the north edge lay 7.3 um inside it, so the north VSS
current rode its pin straps that far alone (the extra edge stripe of that
edge had been given to VDD, which already had one). Over the slices the VSS
M6 stripes crossed at 17.8 and 28.6 um, the VDD stripes at 12.4 and 23.2 um,
so the VSS current rode M7 5.4 um further. Finally the analysis draws a
macro's current from its M4 stripes at the macro's centre column, where VDD
had an M5 strap 0.04 um away and VSS had its nearest 1.31 um away along M4.

14.4 Grid Design
----------------

Each change below answers one part of that table.

- The delay-line slices sit on the core edge, so that their current meets M7
  within 19 um of the south pins. The capture and egress registers sit above
  and beside them.
- The lowest 25.9 um of the core carries M6 of both rails at 2.16 um, five
  times the core pitch, which spreads each slice's current over three or four
  M7 pairs before it reaches the pins.
- Over each slice VSS runs on M5 at the centre column and VDD 0.675 um to each
  side, so neither rail rides M4 to its strap.
- One VSS stripe sits 0.64 um inside the outermost VDD stripe at each edge.
- M5 is 0.6 um wide, which takes the vertical metal from 2.85 to 2.15 ohm/sq.
- The core M6 stripes are 0.416 um wide, for the current that the macros in
  the macro row spread sideways to the pairs, and each M6 and M7 crossing has
  35 V6 cuts.

The table below gives the expected shares in mV from a study of the routed
layout with the powers of its own power-and-drop run (``ir_decompose.py
--layout``, run table R17 and R19), at the worst slice and at the worst point,
a state register file in the inner columns.

=================== ============ ============ =============== ===============
Part                VDD, DL5     VSS, DL2     VDD, state      VSS, state
                                              bank 3          bank 3
=================== ============ ============ =============== ===============
M7 feed region      5.5          5.7          4.3             5.4
M7 run              0.5          0.3          2.8             3.1
M6                  3.0          2.5          3.9             4.0
M5                  1.0          0.8          3.2             2.5
V6                  0.4          0.4          0.4             0.4
V4, V5              0.7          0.8          0.4             0.5
macro pins (M4)     1.3          0.7          0.9             0.7
cell rails and V1   0.1          0.1          0.5             0.5
total               12.5         11.3         16.5            16.9
=================== ============ ============ =============== ===============

Two other levers were weighed in the same way (run table, R16). A third M7
strap in every 12 um period, VDD and VSS in turn, took M7 to 28.5% of its
tracks and gained less than the wider M6, so the M7 tracks stay free for the
buses. The standard cells give 2 to 3.5 mV at the worst point, so the logic
centre keeps its density.

The cells draw less at the slow corner, since their dynamic current scales
with the supply, while the macros draw their fixed figures at 0.63 V, so the
slow-corner drop lies between the typical drop and the typical drop times
1.11 (all of the typical power drawn at 0.63 V). The sign-off check measures
it at the slow corner on the final layout, and its figures are in the run
table.

15 Clocking and Timing Budgets
==============================

``clk`` has one tree from the north-centre pin to every register and to the
clock pins of the SRAMs and register files, which hang on the register tree
and not on a separate macro tree. Every register on a port path arrives within
40 ps of the mean arrival of all ``clk`` sinks at every corner and in both
modes, against the 58.8 ps (5% of the period) that sign-off allows. Clock
gates sit on wide register groups that load rarely: the window slices, the
frame selectors, the profile registers and the staging registers. ``pclk``
has a small tree near the north pins.

The budgets below are at the slow corner with 5% OCV, 10% on the macros that
have only a typical view, and the stated uncertainty.

================================== =============================================
Path                               Budget
================================== =============================================
register to register, ``clk``      1,176 - 35 = 1,141 ps
stream input to capture register   1,176 - 470 - 35 = 671 ps
egress register to stream output   671 ps
``m_axis_tready`` to the egress    671 ps, over a buffered tree from the centre
slice enables                      of the south edge
state loop                         one cycle, from the registered read data
                                   through the bypass to the register-file write
                                   pins and the bypass register
APB input and output               10,000 - 5,500 - 35 = 4,465 ps
================================== =============================================

The two clock domains meet only in the APB handshake. The request, the
acknowledge and the core reset state cross through two-flop synchronizers,
and the address, data, direction, read data and error cross as qualified data,
held stable while the request or acknowledge is up. Their paths are bounded
by a maximum delay of one ``clk`` period with no hold check.

16 Speed Grade at 1 GHz
=======================

The 1 GHz grade is release 2.0. It is the release 1.1 RTL with the core clock
at 1.0 ns, laid out again from synthesis in the outline, pins, pin order and
supply pins of release 1.0, so that it replaces 1.0 at the top level without
a change to the floorplan, grid or routing there. Inside the block its grid
is denser than 1.0's (16.7). ``pclk`` and the shift mode
stay at 10 ns, and the stream ports keep the switch core's 470 ps.

16.1 Budgets
------------

The budgets below are derived as those of section 15, at the slow corner with
5% OCV, 10% on the macros and the stated uncertainty.

================================== =============================================
Path                               Budget
================================== =============================================
register to register, ``clk``      1,000 - 35 = 965 ps
stream input to capture register   1,000 - 470 - 35 = 495 ps
egress register to stream output   495 ps
``m_axis_tready`` to the egress    495 ps, over the same buffered tree
slice enables
state loop                         one cycle, as in section 15
APB input and output               10,000 - 5,500 - 35 = 4,465 ps
reset and crossing bounds          one ``clk`` period, 1,000 ps
================================== =============================================

The stream paths lose 176 ps against 1.0, the whole of the period's change,
because the switch core's delays do not scale with its clock.

16.2 Starting Point
-------------------

The routed release 1.1 database, whose cells are those of 1.0 but for the
four of the reset bypass, was timed at 1.0 ns with its own extracted
parasitics (run table, R24). 961 endpoints miss setup, by 114 ps at worst.
Each is counted in the first class of the table whose rule it meets. The Vt
mix is that of the cells on the ten worst paths of the class.

=================================== ====== ========= ======== ===================
Class                               Count  Worst ps  TNS ns   Vt mix (R, L, SLVT)
=================================== ====== ========= ======== ===================
stream ports and ``m_axis_tready``  78     -73.0     -1.83    85%, 15%, 0%
APB crossing bounds                 0      ---       ---      ---
drop counters                       22     -99.3     -0.92    61%, 39%, 0%
flow-state loop                     441    -114.1    -28.67   8%, 92%, 0%
macro address and data pins         88     -78.8     -4.87    12%, 88%, 0%
crossbar and key compare            308    -101.8    -9.46    99%, 1%, 0%
register access in the core domain  21     -91.7     -1.44    82%, 18%, 0%
scan ports in functional mode       3      -63.7     -0.11    100%, 0%, 0%
=================================== ====== ========= ======== ===================

The flow-state loop runs from ``newest_state`` through the window and rate
compare (a chain of some twenty OA332 and AO331 gates) to the state bank
write data and back to ``newest_state``. Its worst path launches 70 ps later
than it captures, because the loop's registers and the state banks hang on
different leaves. The stream class is ``m_axis_tready`` to the egress
registers and read pointer of the delay line (78 endpoints, one of them the
read enable of a slice macro). The macro pins outside the loop are the tick
count written into the state banks. The crossbar class is the selector
offset to the selected bytes. The APB crossing bounds keep 662 ps.

16.3 Closure Plan
-----------------

Every class misses by less than 15% of its path, and 96% of the 1.1 cells
are RVT, so the plan starts with the cheapest lever, the threshold voltage,
and keeps the RTL, the floorplan and the grid of 1.0. No design review was
needed for it. The expected gains below assume 15 to 20% less gate delay
from RVT to SLVT and 8 to 10% from RVT to LVT, on paths of 800 to 950 ps.

=================================== ==================================================== ==============
Class                               Fix                                                  Expected gain
=================================== ==================================================== ==============
flow-state loop                     synthesis for 1 ns with SLVT cells, which shortens   100 to 150 ps
                                    the LVT compare chain, and repair at 1 ns
crossbar and key compare            LVT and SLVT cells in place of the RVT ones          more than 100 ps
drop counters, core register        LVT and SLVT cells on the carry and decode chains    about 100 ps
access
stream ports and ``m_axis_tready``  repair at 1 ns against the port budgets              about 80 ps
macro address and data pins         placement and repair at 1 ns                         about 80 ps
=================================== ==================================================== ==============

Synthesis reads every flavour (RVT, LVT and SLVT) and maps for 1.0 ns. The
repair after placement, after the tree and after global routing then swaps
cells to faster flavours only where a path needs them, so SLVT cells stay far
below the budget of 32%. Should a class still miss, the next levers are
register placement near the state banks for the loop and the free pipeline
stage of the latency bound (19 of 20 cycles) for the crossbar.

16.4 Synthesis of the Release 1.1 RTL
-------------------------------------

The release 1.1 RTL synthesizes to 38,446 standard cells against 35,406 for
release 1.0, with the same 7,952 registers and 203 clock gates and 95 um2
(1.7%) more cell area. The difference is a restructuring around the fixed
cells, not added logic. With the core reset's test-mode select held as a
fixed AO22x1 and ``test_mode`` set to 0 by case analysis, synthesis reads
about 3,000 registers through an INVx1 on QN and builds their readers in the
other polarity (AO32, AO221 and OR4 in place of OA22, OA331 and AND5), most
of them in the register block (2,767 of the 3,040 cells). The gating of the
reset at the data pins grows by about 80 cells only.

Experiments on the same synthesis script confirm it. The same select written
in RTL gives 1.0's netlist bit for bit, and so does it as an AND-OR. The core
synchronizer alone carries the growth (+2,616 cells), the APB one does not
(-227). Without the case analysis on ``test_mode`` the two RTLs are within
176 cells of each other. Variants of 1.0 with the same logic spread over
±300 cells, so only the +3,040 is beyond noise. The grade synthesizes the
1.1 RTL as it stands, since the fixed cells are what keeps ``rst_n`` off the
core's registers in functional mode.

16.5 Result
-----------

The first layout of the plan met every timing target of the grade (run
table, R25), so neither the placement nor the RTL was changed for timing and
the free pipeline stage is unused. The table gives the grade's figures at
sign-off in the release run R34, with the kept flags of section 6.3 and the
grid of section 16.7.

=============================== ===================================== ==============
Figure                          Grade (R34)                           Limit
=============================== ===================================== ==============
setup slack, SS                 +47.2 ps                              0
hold slack, SS, TT and FF       +37.4, +20.9 and +12.3 ps in each     0
                                mode
cells by flavour                SLVT 3.2%                             SLVT 32%
standard cells                  56,043                                ---
port register skew              12.4 ps                               40 ps of the mean
                                                                      (section 15)
clock slew                      26.2 ps                               60 ps
workload power at 1 GHz, SS     114.8 mW                              ---
static drop at SS, VDD and VSS  16.7 mV (2.65%) and 16.5 mV (2.62%)   18.9 mV (3%)
=============================== ===================================== ==============

The worst setup path of R34 runs from ``rst_n`` through the handshake gate to
``s_axis_tready``, under its maximum-delay bound. On the flow's own parasitics
(``make grade-paths``) the worst register endpoints are those of the
crossbar and key compare (26.2 ps), the drop counters (31.0 ps) and the
flow-state loop with its kept flags (38.2 ps, 185 endpoints within 100 ps).
The worst hold path is a scan hop between two registers of the lookup's
freshness value at FF. Hold is thinner at FF than at TT in the grade, where
it was the other way round in the first 1.x layouts.

16.6 Time Base
--------------

The RTL of release 2.0 is that of release 1.1, so the reset value of
``TIME_PRESCALE`` stays 849 and a tick is 850 core cycles, 0.85 us at 1 GHz.
Tables count their windows and timeouts in ticks and are written for 1 us
ticks, so software writes 999 to ``TIME_PRESCALE`` after each core reset and
before it sets ``CTRL.ENABLE``. Without that write every window and timeout
is 15% shorter: connections age 15% sooner, and a policed flow may send 1.18
times (1/0.85) the frames per second that its rate and window allow. A new
reset value would change the RTL of 1.1 and the netlist, which the grade
keeps, so on 2.0 the write is left to software.

Release 2.1 resets ``TIME_PRESCALE`` to 999, so its tick is 1,000 core
cycles, 1 us at 1 GHz, from reset, and software shared with 1.x writes
nothing. The change is a metal fix on the spare base of section 17. Every
other register and reset value is that of 2.0. A write of 999 on 2.1 changes
nothing, so software written for 2.0 also runs on it. On 2.1 the bench's
tick from reset is 1,000 cycles and the model resets to 999, and run
``resets`` expects 999 where it read 849. The reset tick check reads
``TIME_PRESCALE`` after each of two core resets and measures the tick from
reset to one cycle, on the RTL and on both netlists of every release.

The testbench's run ``aging`` checks the prescaler at every core period of
the releases, with its tick marks counted in core cycles. With
``TIME_PRESCALE`` at 3, ``TIME_NOW`` advances 225 ticks, within 20, over 900
cycles, and with 999 it advances 100 ticks, within one, over 100,000 cycles,
a tick of 1 us at 1.0 ns. The tolerance of one tick covers a tick edge that
falls within the spread of the two reads, at most 11 cycles. A tick 21 or
more cycles off, about 2%, fails the check whatever the phase; a tick one
cycle long does not, and only the check at prescale 3 sees that (180 ticks
for 225).

16.7 Power Grid
---------------

At 1 GHz the workload draws about 17% more current than in 1.0 through the
same strap ends, and on 1.0's grid the grade dropped 19.2 mV on VDD and
19.3 mV on VSS at TT, above the 18.9 mV of the slow corner. Its worst point
is a state register file, where the drop split of section 14.3 gave 5.2 mV
to the M7 feed region, 4.5 mV to M6, 3.5 mV to M5 and 3.3 mV to the M7 run.
The grade keeps 1.0's layers, strap pairs and supply pins, and changes the
three parts below.

=========== ========================== ==========================================
Part        1.0                        Grade
=========== ========================== ==========================================
M6 at the   VDD 0.513 um and VSS       VDD 0.24 um and VSS 0.82 um inside both
edges       1.152 um inside the south  core edges, and a second pair at 1.40 and
            core edge, 0.84 and 1.48   1.98 um inside the north edge; the core
            um inside the north one    pattern starts 1.4 um inside the core
M7          pairs every 12 um and      four more inner pairs over each state
            inner pairs 6 um east      register file column, halfway between
                                       the 6 um pairs
M5          0.6 um at 5.4 um           0.792 um at 5.4 um in the core
=========== ========================== ==========================================

A strap end then carries its current alone for 1.0 to 1.6 um, where 1.0's
carries it for 1.3 to 2.3 um, the extra pairs share the state register
files' current, and the wider M5 carries more of the vertical current. M6
takes 19.4% of its tracks and M7 26.4%. The last repair holds the slew to
sign-off's 320 ps, which the first layout on this grid missed on the scan
enable's tree. The drop at the slow corner is in section 16.5.

17 Spare Cells
==============

Release 2.1 is laid out on a base that carries spare cells, so that a later
fix can be made in metal and vias alone. The base is the 1 GHz grade's flow
on the grade's sources, with one added stage after global placement and scan
stitching, ahead of legalization, that places groups of spare cells on a grid
over the rows. Every stage ahead of it is that of release 2.0, and its
databases are equal to 2.0's.

17.1 Group
----------

Each group holds the kit cells below, all RVT, side by side in one row. The
list covers the usual small fixes: a change of polarity, a gate added in
front of a register, an enable or a select, a parity bit and one more
register.

================== =========================== ======== ==============
Cell               Use in a fix                Count    Width (um)
================== =========================== ======== ==============
``TIELOx1``        ties the group's inputs     1        0.162
``INVx1``          polarity                    2        0.324
``BUFx2``          drive, delay                1        0.270
``NAND2x1``        gating                      2        0.648
``NOR2x1``         gating                      2        0.648
``AND2x2``         clear, enable               2        0.648
``OR2x2``          set, merge                  2        0.648
``AOI21x1``        two-level logic             1        0.432
``OAI21x1``        two-level logic             1        0.432
``XOR2x1``         inversion on a condition    1        0.648
``AO22x1``         two-way select              1        0.486
``DFFHQNx1``       one more register           1        1.080
group                                          17       6.426
================== =========================== ======== ==============

The cells avoid the flow's excluded masters (the ``xp`` and ``x1p`` sizes),
so that the router and the timing views treat them as any other cell. The
block's registers reset synchronously, so a spare flop with an AND2x2 or
OR2x2 in front of its D pin takes any reset value.

17.2 Pitch and Spread
---------------------

The pitch follows from the wire that a fixed path can afford at 1 GHz at the
slow corner. A fix that brings a spare gate into a path adds a detour of
length d to the gate and d back. At SS an x1 gate loads its net at about
6.4 ps/fF and an X2 gate at about 3.2 ps/fF (INVx1 and OR2x2 of the SS
Liberty), and the flow's signal wire has 32.3 ohm/um and 0.173 fF/um. With an
x1 driver on the way in, the detour costs about 1.66 d + 0.0056 d^2 ps (d in
um) through an X2 spare and 2.21 d + 0.0056 d^2 ps through an x1 spare, on
top of the spare gate's own 25 to 30 ps. At the sign-off of release 2.0 at
1 GHz only 68 endpoints of the block have less than 100 ps of setup slack at
SS, so a one-gate fix that spends at most 70 ps in its detour fits any other
endpoint. 70 ps allow d = 37 um through an X2 spare and 31 um through an x1
spare. The base itself, laid out again, has 263 endpoints under 100 ps at SS
(109 of them in the flow-state loop), so a fix on those must keep its detour
shorter or use the X2 gates.

A study on a copy of the base put each group's two INVx1 in series in front
of one flop, 8 to 27 um from the group (``make spare-detour-trial``). The
setup slack lost exceeds the wire term above by 25 ps on average, about the
pair's own delay, but by up to 61 ps, and detours of 20 to 27 um through the
x1 pair lost 28 to 104 ps. The bound of 31 um through an x1 spare therefore
holds on average only; a fix on a path with less than about 150 ps of slack
should take an X2 spare or the nearest group.

The groups sit on an 11 x 5 grid over the core (330.5 x 131.0 um), 30.24 um
apart in x and 27.0 um (100 rows) in y, centred on the core. Half a pitch in
each direction is 15.12 + 13.5 = 28.6 um, within both bounds, and a cell at
either end of its 6.4 um group lies up to 3.2 um further. A grid point that
falls on a macro, a halo or a pin channel moves to the nearest place in a row
where the whole group fits, by Manhattan distance, and a point with no such
place within 20 um gets no group. The six points of the top row in the three
west and the three east columns lie inside the north macros and are dropped, which leaves 49 groups and 833 cells, 1.6% of the block's cells.
The stage fails if a logic cell lies more than 32 um from a group's centre,
or if there are more than 1,046 spare cells (2% of release 2.0's 52,297).

The cells beside the north macros, within their halo and pin channel, are
the banks' clock gates and the hold buffers of the macro pins. No group fits
there, and they lie up to 57 um from a group's centre, so a fix on them
costs about 113 ps of detour through an X2 spare. The stage reports them
apart. A fix there needs a new base.

17.3 Ties, Clock and Scan
-------------------------

Every input of a group, the flop's D and CLK included, is tied to the group's
own TIELOx1, and every output is left open. The gates and the tie nets are
marked dont_touch, so that no repair resizes, buffers or removes them, and
every spare is fixed in place, so that legalization keeps each group whole.
The flop is not dont_touch, since a dont_touch flop stops the tree builder.
With its clock tied low it is no sink of the clock tree, and the flow's rule
check passes an unclocked pin only on a spare flop. The spares are placed
after stitching, so no chain reaches them. A fix that uses the spare flop
connects its CLK to the nearest leaf net of the right clock and leaves it out
of the chains, at a cost in test coverage that the fix must state. The
spares' own stuck-at faults cannot be tested and count as untestable.

17.4 Use in a Metal Fix
-----------------------

A metal fix moves no cell and adds or resizes none, and it runs no repair
command. It takes its cells from the nearest groups, releases the spare and
its tie net from dont_touch for the edit and marks them again after it,
disconnects the inputs that it needs from the tie net, and connects them and
the outputs by new wires and vias. Unused inputs stay on the tie. A spare
that is used keeps its name, so the frozen check of the fix reads no cell
added, removed, moved or resized. The nets whose pins change are routed
again, and the router may also move wires of their neighbours, which the fix
reports as rerouted nets. Antenna faults on the new wires can only be
repaired by a change of layer.

17.5 Result
-----------

The table gives 2.1 against the grade in the release run R34, where both
carry the kept flags of section 6.3 and the grid of section 16.7.

=============================== ================ ================ ==============
Figure                          Grade (R34)      2.1 (R34)        Limit
=============================== ================ ================ ==============
setup slack, SS                 +47.2 ps         +32.1 ps         0
hold slack, SS, TT and FF       +37.4, +20.9,    +26.8, +13.6,    0
                                +12.3 ps         +5.2 ps
cells added, removed, moved     ---              0, 0, 0, 0       0
and resized by the fix
SLVT share                      3.2%             3.1%             32%
standard cells                  56,043           57,299, of them  ---
                                                 833 spares
port register skew              12.4 ps          13.4 ps          40 ps of the
                                                                  mean
clock slew                      26.2 ps          26.4 ps          60 ps
workload power at 1 GHz, SS     114.8 mW         115.1 mW         ---
static drop at SS, VDD and VSS  2.65% and 2.62%  2.66% and 2.63%  3%
=============================== ================ ================ ==============

The base's layout differs from the grade's from the clock tree on, since
the tree is built around the spares, and the repairs then take different
courses (Vouzela-FW Runs, section 30), so the two slacks are not a fixed
cost of the spares.

18 Compact Outline
==================

Release 3.0 is the release 1.1 function at 850 MHz in a 2.5:1 outline of at
most 80% of 1.0's die area, 35,422 um2, with spare cells as in release 2.1.
It is laid out again from synthesis of the 1.1 RTL. The ports and their
order along each edge are 1.1's, and the pin places, the outline and the
grid are its own. Every other target of 1.0 holds.

18.1 Where 1.1's Area Goes
--------------------------

The routed 1.1 database was surveyed by region, layer and bus
(``make area-survey``, Vouzela-FW Runs, section 35). The table below gives
the core's use. Its 43,276 um2 hold 7,811 um2 of cells and taps.

=============================== ============ ========
Use                             Area (um2)   Share
=============================== ============ ========
macros                          12,091       27.9%
hard halos                      2,335        5.4%
pin channels, empty             3,188        7.4%
standard cells and taps         7,811        18.0%
free placeable area             17,851       41.3%
=============================== ============ ========

The cells sit between the state register files, at 43% of the placeable
area there, and in the stream band, at 24 to 30%. The corners under the
outer key and policy banks hold 3.9% (west) and 17.6% (east) and the gaps
of the macro row 3.8 to 6.1%. M4 and M6 are the busiest layers, at 58 to 75%
and 67 to 81% of their tracks in the centre, while M5 and M7 stay under 18%.
1.0's global route ended with 14 overflowed gcell edges on M2 to M4, all in
the centre. The key and policy bank nets are the long ones (156 and 138 um
on average, more than half on M6), since they run from the outer banks to
logic at about x = 113 to 140 um. The tightest paths are local to the centre
and do not cross the macro row: the flow-state loop (+62 ps at SS on the
final stage's parasitics), the state bank inputs (+63 ps), the crossbar to
the hash and key compare (+76 ps) and the capture to the parse window
(+98 ps). The key bank reads keep 201 ps and the policy bank reads 383 ps.

The free space is therefore the corners and the gaps of the macro row, where
the bank buses only pass over, and not the centre or the stream band.

18.2 Outline
------------

A 2.5:1 die of 35,422 um2 is 297.6 x 119.0 um. With the 1.08 um margin and the
core snapped to whole rows (0.27 um) and sites (0.432 um), the largest outline
within the limit and within 1% of the ratio has 434 rows and 682 sites: a core
of 294.624 x 117.18 um and a die of 296.784 x 119.34 um, 35,418 um2 at a ratio
of 2.487. Height is the scarce dimension, so this outline is preferred to
433 rows and 683 sites (35,390 um2, 0.27 um lower). The cells and taps of 1.1
(7,811 um2) with about 920 spare cells (90 um2, section 18.8) and the macros
take 57.9% of the core, against 46% in 1.0.

18.3 Macro Placement
--------------------

The key banks are 84 um tall and the stream band needs 20 um for the
delay-line slices and their halos, so of the core's 117.2 um only 13 um
remain between the band and the banks. Two placements were weighed.

- 1.0's macro row in the new width keeps K0 P0 K1 P1 and the state columns
  side by side from each edge. It takes 116 um from each side and 24 um for
  the displacement macro, so the centre between the state columns narrows
  from 98 to 63 um. At about 86 um of height that centre holds about
  4,500 um2 of placeable area for the 3,980 um2 of cells that 1.0 has there,
  88%, and the busiest M4 and M6 tracks would lose a third of their width.
- Stacking each side's two policy banks in one column, P0 above P1 and P3
  above P2, 2.16 um apart as the state register files are, takes 94 um from
  each side. The centre is then 106.9 um wide, against 98.4 um in 1.0, and
  the area lost is that of the corners and gaps that 1.0 left nearly empty.

The second is the floorplan of 3.0. From the west core edge the columns are
K0, K1, P0 over P1, S0 over S1 and S2 over S3, facing east, and from the east
edge K3, K2, P3 over P2, S6 over S7 and S4 over S5, facing west, each hanging
from the core top with a 5.4 um pin channel in front of its pin edge. The
displacement macro hangs from the core top beside the west state columns,
facing east (it stood at the centre in the first trial, section 18.10). Every
macro has its pins on M4 along one edge, read data at the bottom and the
enables and clock at the top, so each pin edge faces the back of the next
column or the centre, as in 1.0. The table gives the places in die
coordinates as placed, after the snap to the M5 tracks.

============ =================== ============== ==============================
Column       x (um)              Bottom (um)    Pin channel (um)
============ =================== ============== ==============================
K0           1.12 to 17.84       34.22          17.84 to 23.24
K1           23.10 to 39.82      34.22          39.82 to 45.22
P0, P1       45.14 to 61.86      76.22, 32.06   61.86 to 67.26
S0, S1       67.61 to 75.97      84.62, 48.86   75.97 to 81.37
S2, S3       81.00 to 89.36      84.62, 48.86   89.36 to 94.76
D            94.82 to 111.54     76.22          111.54 to 116.94
S4, S5       207.16 to 215.52    84.62, 48.86   201.76 to 207.16
S6, S7       220.98 to 229.34    84.62, 48.86   215.58 to 220.98
P3, P2       234.81 to 251.53    76.22, 32.06   229.41 to 234.81
K2           256.84 to 273.56    34.22          251.44 to 256.84
K3           278.87 to 295.59    34.22          273.47 to 278.87
============ =================== ============== ==============================

The bank buses run over the macro row on M6, since the macros block M1 to M4.
For logic between K1 and K2, the four key banks' pin edges lie 478 um away in
sum, against 462 um in 1.1 (+3.6%), and the policy banks' 345 um against
461 um (-25%). K2's pin edge lies 26 um farther from the die centre than in
1.1, on the bank of 1.1's worst key read (+201 ps), which keeps enough slack.

18.4 Bands
----------

The table gives each band's placeable area, without the soft pin channels,
and the cells expected in it. 1.1's cells are assigned to the band of 3.0
that takes their place: those of the corners and gaps of the macro row
(583 um2) and most of those under and beside the state columns (905 um2)
move to the centre, since the corridor under the state columns is smaller.

================================= =========== ============= ==========
Band                              Placeable   Cells         Density
                                  (um2)       (um2)
================================= =========== ============= ==========
stream band, below the slice      3,990       1,560         39%
halos (y up to 20.0 um)
above the slices, 20.0 to         3,230       790 to 1,100  25 to 34%
31.0 um
centre between the inner state    8,260       4,800 to      58 to 62%
columns (95.0 to 201.8 um),                   5,100
less the displacement macro
corridor under the state          920         up to 370     up to 40%
columns (31.0 to 47.8 um)
pin channels                      3,000       300           10%
================================= =========== ============= ==========

The centre then holds about 40% more cells per area than in 1.0. Global
placement aimed at 0.60 in the first trial, just above the centre's expected
share, and at 0.50 from the second on (1.0: 0.45), which spreads the cells
into the band above the slices and under the outer banks (section 18.10).

The bank buses of each side cross the inner state column of their side to
reach the centre, either over it on M6 or under it, between the band and
the column's foot. That corridor is 16.8 um tall above y = 31 um, against
30.6 um in 1.0. At the east inner column 1.0's global route carried 1,258
horizontal guides across the stretch from 30 to 62.6 um (M2 467, M4 472, M6
319) and 467 over the column on M6 (section 35 of the run records, by
``scripts/guide_cuts.py``). In 3.0 the corridor offers about 885 tracks
after the router's reserve and the column's M6 about 870, 1,755 in all, so
the same demand would fill 98% of the cut, against about 70% in 1.0. The
east-side logic that made part of 1.0's demand (the east corner and the
gaps, 360 um2) moves to the centre in 3.0, so the demand should fall, but the
cut is the likeliest place of overflow. The first global route is judged
there too: each inner-column cut must stay within 90% of its adjusted
capacity on M2, M4 and M6, and the route must end with no overflow. Should
it fail there, the fallback floorplan stands the state columns on the band
top instead of hanging them from the core top, so that the corridor opens
above them to 27.8 um beside the key banks' write-data pins. The trials of
section 18.10 cleared the corridor without it: soft blockages keep global
placement out of the rows under each state column, down to the foot of the
policy stack (31.0 um), so that the corridor's M2 and M4 carry the buses and
not the local wiring of cells placed there.

Global routing is expected to end with no more than 60 overflowed edges on
M2 to M4, in the centre and at the inner-column cuts. Setup at SS is
expected at +40 to +80 ps on the flow's own parasitics: the worst classes
are local to the centre, whose size stays, and the bank reads have 200 ps or
more. Hold is expected as 1.1's, +5 ps or more.

18.5 Pins
---------

The 625 stream pins need 299.5 um at 1.0's 0.48 um pitch, and the core edge
is 294.6 um long. The flow keeps 1.0's rule, which spans the pins over the
core edge less 5.4 um at each end, 283.8 um here. The pitch is therefore the
largest multiple of the 0.048 um M5 track that fits, 0.432 um (nine tracks),
and the stream pins span 269.6 um, centred on the die, every pin on an M5
track. The lane order and the control group between lanes 15 and 16 are
1.0's. At the top level the row is up to 15 um shorter at each end than
1.0's, which the switch core's wiring takes up in about 31 horizontal
tracks. The 123 north pins keep 0.48 um and span 58.6 um at the centre of the
north edge, above the displacement macro, as in 1.0. Each delay-line slice
stays centred under the M7 pair nearest the centre of its lanes' pins.

18.6 Power Grid
---------------

The M7 pairs stay 12 um apart from the west die edge, where the top-level grid
meets them: 25 pairs end in supply pins on both edges (1.0: 28), with 24 inner
pairs between them, and M7 takes 23.8% of its tracks by the counting rule of
section 14.1. The other layers keep 1.0's widths and pitches. The core M6
pattern counts from the south edge, so on a core of 117.18 um its last VDD
stripe would lie 8.2 um inside the north edge, and the north strap ends would
carry the VDD current that far alone, the fault of section 14.3 on the other
rail. The grid therefore adds a VDD stripe 0.513 um inside the north edge,
with the extra VSS stripe 0.639 um below it, whenever the pattern ends more
than 1.5 um short of that edge, which it does not in 1.0 (0.84 um). The M6
band over the delay-line slices is cut from 25.9 to 21.6 um, which still
covers the slices (they end 19 um above the die edge). By the counting rule
M6 then takes 18.3% of its tracks (17.8% without the north stripes), and
would take 18.9% with the 25.9 um band. The stripes removed lie above the
slices, which had the smallest share of the drop in 1.1 (12.5 and 11.3 mV
against 16.9 mV). From the fourth trial on the band's stripes stand 4.32 um
apart, twice 1.0's pitch, since at 2.16 um they took 43% of the band's M6
tracks, where the traffic along the band passes the middle slice (section
18.10). M6 then takes 15.4% of its tracks. Halving the band doubles its M6
share of the slices' drop, about 3 mV in 1.1's study, which leaves the
slices below the state register files.

The even part of the drop of section 14.2, ``I R H / (8 W)``, depends only on
the ratio, so it stays at about 15.5 mV for the same current. With the edge
stripes at both edges as in 1.0, the slices and the state register files keep
their places against the north and south edges, so the largest change is
the feed region, where each of 25 pairs carries 12% more current than each of
28 did: about 0.6 mV at the worst point. The drop was expected at about
17.5 mV (2.5%) at TT, against 16.9 mV in 1.1, and at most 1.11 times that at
the slow corner (section 14.4), where the limit is 18.9 mV.

18.7 Clock Tree
---------------

``clk`` enters at the centre of the north edge. The farthest sink is about
148 um east or west and 118 um south, 266 um by Manhattan distance against
297 um in 1.0, so the tree of section 15 keeps its structure and its port
register skew bound (40 ps of the mean).

18.8 Spare Cells
----------------

The spare groups of section 17.1 are placed on a grid of 10 x 5 points
30.24 um by 27.0 um apart, centred on the core, as in 2.1. Points that fall
on the macro row move to the nearest place within 20 um where a group fits,
or are dropped: 16 of the 50, in the columns under the banks, which leaves
34 groups. One more group stands in the middle of each grid cell between the
inner state columns and above the slices, where the tightest endpoints lie
(the flow-state loop and the crossbar): 9 points, one of which falls on the
displacement macro and moves beside it. Each pin channel of the macro row
gets channel groups of the eight gates that a fix there needs (two INVx1,
BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AO22x1) with their TIELOx1, 2.54 um
wide in one row. Between the two halos a channel leaves 3.24 um, so the
group fits, against the side away from the macro's pins. A channel gets one
group for each 42 um of its height, at the middle of each share: two beside
each key bank and one beside each policy bank, state register file and the
displacement macro, 21 groups. The spares are then 43 x 17 + 21 x 9 = 920
cells, 1.9% of 1.1's 48,572, within the stage's bound of 971 (2%). With the
corridors of section 18.4, two grid points under the state columns find no
place within 20 um, and the layout holds 62 groups and 886 cells. Each
channel group takes 0.69 um2, which leaves at least 85% of every channel free
for the hold buffers of the macro pins.

Release 2.1 listed two weaknesses. The bound for a detour through an x1
spare now rests on the worst case of the detour study, which measured up to
61 ps more than the wire term on 2.1's base (section 17.2) and up to 62.3 ps
on 3.0's own layout (45 detours of 4.9 to 25.5 um, 27.8 ps on average,
Vouzela-FW Runs, section 37). With the larger, the largest detour d that
keeps an endpoint of slack S from failing is

- through an x1 spare, 2.21 d + 0.0056 d^2 = S - 62.3 ps: 16.4 um at
  100 ps, 36.3 um at 150 ps, 54.7 um at 200 ps;
- through an X2 spare, 1.66 d + 0.0056 d^2 = S - 62.3 ps: 21.2 um at
  100 ps, 45.8 um at 150 ps.

Outside the centre every cell lies within 28.6 um of a group's centre, and
the stage fails above 32 um. The x1 cells sit up to 2.9 um from the centre
of their group, so an x1 detour is at most 34.9 um (146 ps), which fits every
endpoint with 150 ps or more. Inside the centre every cell lies within about
14.3 um of a group's centre, 17.2 um of its farthest x1 cell (102 ps). In 1.1
at 850 MHz, 174 endpoints have less than 100 ps of setup slack, 610 less than
137 ps and 780 less than 150 ps on the final stage's parasitics (Vouzela-FW
Runs, section 35), most of them in the centre. A fix on an endpoint with
less than about 100 ps cannot take any spare's detour and must be made off
its critical path, at an enable or select, which the fix must state. The
cells beside the north macros, out of reach in 2.1 (57 um), now lie within
about 24 um of a channel group.

The spare stage checks the reach of every placed cell, the channel cells
included, and the final layout is checked again with every cell that the
tree and the repairs added (``scripts/spare_reach.py``), which fails on 2.1's
layout (66 cells beyond 32 um).

18.9 Predictions
----------------

The first placement and global route are judged against the table below.

=================================== =====================================
Figure                              Expected
=================================== =====================================
utilization                         57.9%
density, centre band                58 to 62%
density, stream band                39%
global route overflow               none wanted, at most 60 edges on M2
                                    to M4, centre and inner-column cuts
inner-column cuts                   within 90% of adjusted capacity
setup slack, SS, flow               +40 to +80 ps
hold slack                          +5 ps or more
M6 and M7 strap tracks              18.3% and 23.8%
static drop, TT                     about 17.5 mV
spare cells                         920
=================================== =====================================

18.10 Floorplan Trials
----------------------

Each trial was judged at global routing, by the overflow, the slack after the
route's repair and the guides across three cuts: the east and west inner
state columns (x = 211.4 and 85.4 um) and the die centre (x = 148 um), by
``scripts/guide_cuts.py`` (Vouzela-FW Runs, section 36). The table gives the
figures of the flow's own timing. Overflow counts the gcells that the final
global route lists over capacity.

===== ================================ ========= ============ ============ ===================
Run   Change                           Overflow  Setup after  Hold after   Worst cut
                                                 the route    the route
===== ================================ ========= ============ ============ ===================
R31a  the plan: policy stacks, D at    90        -97.9 ps     +0.6 ps      centre, 120% on M6
      the centre, density 0.60                                             over DL3
R31b  D beside the west state          96        -4.1 ps      -4.9 ps      east corridor, 111%
      columns, density 0.50                                                on M6
R31c  soft corridors under the state   20        -15.7 ps     +0.8 ps      centre band, 104%
      columns                                                              on M4
R31d  M6 band at 4.32 um               15        +38.0 ps     -0.5 ps      centre band, 107%
                                                                           on M6 over DL3
===== ================================ ========= ============ ============ ===================

R31a packed the cells into one block in the centre (bins near 60%) and left
the corners under the outer banks empty. Its worst path ran through the
crossbar's selector decode, whose fanout the repair had strung through four
inverters of about 100 ps each, and its overflow lay on the centre line,
where the displacement macro and DL3 leave only M6 for the traffic between
the halves. Moving the displacement macro off the centre line and spreading
the cells cleared the centre line, but shifted the logic east, and the east
bank buses then overflowed the corridor under the east state columns and
dived into the band below it (R31b). The soft corridors took 430 um2 of cells
out of those rows and brought the overflow from 96 to 20 edges (R31c). The
rest lay in the band at the middle slice, where the M6 band's stripes took
43% of the tracks, and halving them left 15 edges on the south rows next to
three slices and at the foot of the displacement macro (R31d). Detailed
routing of R31d ended with no marker, and the flow's timing after the last
repair read +64.3 ps of setup at SS and +10.0 ps of hold at FF.

The table compares the predictions of section 18.9 with the layout of R31d,
whose first sign-off run is R31e.

=================================== ===================== =========================
Figure                              Expected              R31d and R31e
=================================== ===================== =========================
utilization                         57.9%                 58.2% (final layout)
density, centre band                58 to 62%             50.6%
density, stream band                39%                   45.9%
global route overflow               none, at most 60      15 gcells
inner-column cuts                   within 90%            67% (east), 56% (west)
setup slack, SS                     +40 to +80 ps (flow)  +64.3 ps (flow), +87.9 ps
                                                          (sign-off)
hold slack                          +5 ps or more         +9.8 ps at FF (sign-off)
M6 and M7 strap tracks              18.3% and 23.8%       15.4% and 22.9% (with the
                                                          M6 band at 4.32 um)
static drop, TT                     about 17.5 mV         16.8 mV (VDD), 16.4 mV (VSS)
spare cells                         920                   886 (62 groups)
=================================== ===================== =========================

The release run R32 of commit 435a932 built the layout of R31d bit for bit
and signed it off (Vouzela-FW Runs, section 37), with the same figures.

The centre holds fewer cells than predicted because the density of 0.50 and
the corridors spread them into the bands. With the kept flags of section 6.3
the release run R34 laid 3.0 out again in the same floorplan: 60,023 cells,
setup slack +62.8 ps and hold +11.8 ps at FF, and a drop at the slow corner
of 18.0 mV on VDD and 17.7 mV on VSS against the 18.9 mV limit. Its last
repair took four rounds to clear the scan enable's tree, and routing every
spare pin at once on a copy of its final database left 64 router markers
(Vouzela-FW Runs, section 40).
