Interface specification
=======================

Stockerau-ILM resolves SR-MPLS anycast labels for the eight ingress pipelines of a router.
Each pipeline presents one request per ``core_clk`` cycle and receives its result 17 cycles
later. A request carries a top label, a flow hash and the ingress neighbour. The result
carries the outgoing label and the adjacency of one member of the anycast group that the label
resolves to, or a drop. Software programs the tables over an AXI4-Lite register port.

The testbench and the reference model are written from this specification of the ports and
registers. Where two requests can meet on one table entry or resource, you find the outcome
here, or a statement that the order is free.

Clocks
------

=================== =========== ============================================================
Clock               Period      Relation
=================== =========== ============================================================
``core_clk``        667 ps      lookups, tables, update broadcast
``reg_clk``         1334 ps     ``core_clk`` divided by two, with each rising edge of
                                ``reg_clk`` on a rising edge of ``core_clk``
``sensor_ref_clk``  20 ns       asynchronous to both
=================== =========== ============================================================

All flip-flops are clocked on the rising edge. In scan shift, all clock ports run at 10 ns.

Ports
-----

Pipeline ``p`` (0 to 7) uses bits ``[W*p +: W]`` of each bus of width ``8*W``.

=================== ====== ======= ============== ===============================================
Port                Dir    Width   Clock          Meaning
=================== ====== ======= ============== ===============================================
``core_clk``        in     1                      lookup clock
``core_rst_n``      in     1       async          core domain reset, active low
``reg_clk``         in     1                      register port clock
``reg_rst_n``       in     1       async          register and sensor domain reset, active low
``sensor_ref_clk``  in     1                      sensor reference, 50 MHz
``req_valid``       in     8       ``core_clk``   request valid
``req_label``       in     160     ``core_clk``   top label, 20 bits per pipeline
``req_hash``        in     128     ``core_clk``   flow hash, 16 bits per pipeline
``req_neighbor``    in     48      ``core_clk``   ingress neighbour, 6 bits per pipeline
``res_valid``       out    8       ``core_clk``   result valid
``res_drop``        out    8       ``core_clk``   the lookup is dropped
``res_label``       out    160     ``core_clk``   outgoing label, 20 bits per pipeline
``res_adjacency``   out    128     ``core_clk``   adjacency, 16 bits per pipeline
``reg_awaddr``      in     16      ``reg_clk``    AXI4-Lite write address
``reg_awvalid``     in     1       ``reg_clk``
``reg_awready``     out    1       ``reg_clk``
``reg_wdata``       in     32      ``reg_clk``    AXI4-Lite write data
``reg_wstrb``       in     4       ``reg_clk``
``reg_wvalid``      in     1       ``reg_clk``
``reg_wready``      out    1       ``reg_clk``
``reg_bresp``       out    2       ``reg_clk``    OKAY (0) or SLVERR (2)
``reg_bvalid``      out    1       ``reg_clk``
``reg_bready``      in     1       ``reg_clk``
``reg_araddr``      in     16      ``reg_clk``    AXI4-Lite read address
``reg_arvalid``     in     1       ``reg_clk``
``reg_arready``     out    1       ``reg_clk``
``reg_rdata``       out    32      ``reg_clk``
``reg_rresp``       out    2       ``reg_clk``    OKAY (0) or SLVERR (2)
``reg_rvalid``      out    1       ``reg_clk``
``reg_rready``      in     1       ``reg_clk``
``overtemp_alarm``  out    1       ``reg_clk``    over-temperature alarm
``scan_en``         in     1                      scan shift enable, 0 in functional mode
``test_mode``       in     1                      test mode, 0 in functional mode
``scan_in``         in     16                     scan chain inputs
``scan_out``        out    16                     scan chain outputs
=================== ====== ======= ============== ===============================================

The AXI4-Lite protection signals (AWPROT, ARPROT) are not present. In functional mode
``scan_en`` and ``test_mode`` must be 0 and ``scan_in`` is ignored. ``scan_out`` carries no
functional information.

Lookup
------

A request of pipeline ``p`` is taken at each ``core_clk`` rising edge at which ``req_valid[p]``
is 1, while the core domain is out of reset. There is no back-pressure. The result of a request
taken at edge ``t`` is driven on the result ports of the same pipeline from edge ``t + 17`` until
edge ``t + 18``, so egress samples it at edge ``t + 18``. The latency is therefore 17 cycles,
counted from the edge that takes the request to the edge that launches its result. Each request
gives a single result, with ``res_valid`` set, and results leave in request order.

The result is computed from the label ``L``, the hash ``H`` and the ingress neighbour ``N`` as
follows. A lookup that drops returns ``res_drop`` = 1 with ``res_label`` and ``res_adjacency`` at
0. While ``res_valid[p]`` is 0, the pipeline's ``res_drop``, ``res_label`` and ``res_adjacency``
are 0.

1. The local SRGB (base ``B``, size ``S``) gives the SID index ``I = L - B``. The lookup drops
   when ``L < B`` or ``L - B >= S``.
2. Range entry ``e`` matches when it is valid and ``start[e] <= I <= end[e]``. The lookup drops
   when no entry matches. Of the matching entries the winner has the highest preference, then the
   lowest start, then the lowest entry number. Its group ``G`` selects the header.
3. The header of group ``G`` gives the member row ``R``, the member count ``C`` and the enable
   flag. The lookup drops when the enable flag is 0 or ``C`` is 0. A count above 8 acts as 8.
4. Member ``m`` (0 to 7) of row ``R`` is eligible when ``m < C``, its loop-free flag is 1, its
   neighbour differs from ``N`` and its weight is not 0. The lookup drops when no member is
   eligible.
5. With ``w[m]`` the weight of member ``m`` if eligible and 0 otherwise, ``total`` is the sum of
   ``w[0..7]`` (11 bits), ``pick = (H * total) >> 16`` (an unsigned 16 x 11 bit product, which
   keeps ``pick < total``), and the chosen member is the lowest ``m`` for which
   ``w[0] + ... + w[m] > pick``.
6. The SRGB table entry of the chosen member's neighbour (base ``Bn``, size ``Sn``) gives the
   outgoing label ``Bn + I``. The lookup drops when ``I >= Sn`` or when ``Bn + I`` does not fit
   in 20 bits. Otherwise ``res_label`` is ``Bn + I`` and ``res_adjacency`` is the chosen
   member's adjacency.

All eight pipelines hold the same tables, apart from the short window described under table
operations and after a reset that ends a header or member write, which can leave the lanes
different in that entry until it is written again.

Table formats
-------------

Range entry (``RANGE_ENTRIES`` entries, 64 in this release):

========== ======= ===========================================
Field      Bits    Meaning
========== ======= ===========================================
start      20      first SID index of the range
end        20      last SID index of the range (inclusive)
preference 8       higher wins
group      8       header address
valid      1       the entry takes part in the match
========== ======= ===========================================

The local SRGB holds a base and a size, each of 20 bits.

Header word (256 words of 32 bits, one per group):

========== ======== ==========================================
Field      Bits     Meaning
========== ======== ==========================================
row        [7:0]    member row
count      [11:8]   number of members in use, 0 to 8
enable     [16]     the group is usable
           others   stored and read back, no function
========== ======== ==========================================

Member word (8 members of 32 bits in each of 256 rows):

=========== ======== ==========================================
Field       Bits     Meaning
=========== ======== ==========================================
adjacency   [15:0]   adjacency identifier
weight      [23:16]  share of the flow hash, 0 excludes the member
neighbor    [29:24]  neighbour that the member leads to
loop_free   [31]     the member has a loop-free path
            [30]     stored and read back, no function
=========== ======== ==========================================

The SRGB table has 64 entries, one per neighbour, each with a base and a size of 20 bits.

Register map
------------

Addresses are byte addresses. Bits [1:0] of an address are ignored. A write whose ``reg_wstrb``
is not ``4'b1111`` is answered with SLVERR and has no effect. An address that is not in the map
is answered with SLVERR, and a read of it returns 0. A write to a read-only register is answered
with OKAY and has no effect. Bits that the table does not name read as 0 and are ignored on
writes.

HYSTERESIS is new in release 1.1. It is placed at 0x0084, above the words of release 1.0, so
that 0x0028 to 0x003C and 0x0080 stay unmapped as before.

Registers in the core domain (marked *core*) answer all accesses with SLVERR while the core
domain is in reset, and the access has no effect. A read so answered returns 0.

================== ========== ====== =============================================================
Address            Name       Access Contents
================== ========== ====== =============================================================
0x0000             ID         RO     0x5349_4C4D
0x0004             CONFIG     RO     [7:0] ``RANGE_ENTRIES``, [15:8] pipelines (8), [23:16] SRGB
                                     entries (64)
0x0008             STATUS     RO     [0] core domain in reset, [1] table operation in progress,
                                     [2] ``overtemp_alarm``. [1] is set within two ``reg_clk``
                                     cycles after an ``OP_CMD`` write that starts an operation is
                                     accepted and cleared within two cycles after its response,
                                     and it stays 0 while the response waits for ``reg_bready``.
                                     After a register reset that cancels an operation, it reads 1
                                     until every lane has ended that operation
0x000C             CONTROL    RW     [0] sensor enable (reset 0)
0x0010             WINDOW     RW     *core*. [7:0] slot window in ``core_clk`` cycles (reset 64)
0x0014             THRESHOLD  RW     [9:0] over-temperature threshold (reset 0x3FF)
0x0018             TEMP       RO     [9:0] latest temperature code, [16] a code was captured
0x001C             VOLTAGE    RO     [9:0] latest supply voltage code, [16] a code was captured
0x0020             OP_ADDR    RW     [7:0] entry, group or row, [18:16] lane for read-back
0x0024             OP_CMD     RW     [2:0] operation code. A write starts the operation. A read
                                     returns the last code written and, in [8], whether the last
                                     operation ended with SLVERR. A write answered with SLVERR
                                     during a core reset or for its entry also sets [2:0] and
                                     [8]. A write refused for its strobes changes nothing. While
                                     an operation runs, [2:0] shows its code and [8] still shows
                                     the operation before
0x0040 to 0x005C   OP_DATA    RW     eight data words, ``OP_DATA[k]`` at 0x0040 + 4k
0x0060 to 0x007C   FORCED     RO     *core*. [15:0] forced slots of lane ``k`` at 0x0060 + 4k,
                                     saturating at 0xFFFF
0x0084             HYSTERESIS RW     [9:0] over-temperature alarm hysteresis (reset 0), from
                                     release 1.1
0x1000 + 8n        SRGB_BASE  RW     *core*. [19:0] base of SRGB entry ``n`` (0 to 63)
0x1004 + 8n        SRGB_SIZE  RW     *core*. [19:0] size of SRGB entry ``n``
================== ========== ====== =============================================================

A write of SRGB_BASE is held in a staging register, and the next write of SRGB_SIZE for that
entry writes base and size together in one ``core_clk`` cycle and empties the staging
register. One staging register serves all entries. A SRGB_BASE write of any entry replaces its
contents, other writes leave them, and a core reset empties it. A register reset does not. A
SRGB_SIZE write for an entry whose base is not staged keeps the entry's base. A read returns
the entry as stored. The write response is sent after the entry is written.

Table operations
----------------

Lane tables are written and read by table operations. You write ``OP_DATA`` and ``OP_ADDR``,
then write the operation code to ``OP_CMD``. The write response of that ``OP_CMD`` write comes
when the operation has ended in all lanes that it concerns, and a second operation therefore
cannot start before the first has ended. Because AXI4-Lite writes are taken one at a time, an
SRGB write cannot overlap a table operation.

===== ================ ===================================================================
Code  Operation        Data
===== ================ ===================================================================
0     range write      ``OP_ADDR`` [6:0] entry ([7] is ignored). ``OP_DATA[0]`` [19:0] start,
                       ``OP_DATA[1]`` [19:0] end, ``OP_DATA[2]`` [7:0] preference, [15:8]
                       group, [31] valid
1     local SRGB write ``OP_DATA[0]`` [19:0] base, ``OP_DATA[1]`` [19:0] size
2     header write     ``OP_ADDR`` [7:0] group. ``OP_DATA[0]`` header word
3     member write     ``OP_ADDR`` [7:0] row. ``OP_DATA[m]`` member ``m``
4     range read       as code 0, from lane ``OP_ADDR`` [18:16], into ``OP_DATA``
5     local SRGB read  as code 1, from the selected lane, into ``OP_DATA``
6     header read      as code 2, from the selected lane, into ``OP_DATA[0]``
7     member read      as code 3, from the selected lane, into ``OP_DATA[0..7]``
===== ================ ===================================================================

A range operation with an entry number at or above ``RANGE_ENTRIES`` is answered with SLVERR and
has no effect. A read fills the ``OP_DATA`` words named in the table, with unnamed bits 0, and
leaves the other words unchanged.

Writes go to all eight lanes. A range or local SRGB write changes the lane's table between two
cycles, and costs no lookup. A header or member write needs the lane's single-port memory for
one cycle, which it takes in a free slot, a cycle in which the pipeline has no request. The
lane offers the write to each request slot from the first one after it receives the operation.
If the window (WINDOW, default 64) passes with no free slot, the lane takes the next slot
anyway. The request in that slot is returned with ``res_valid`` and ``res_drop`` set, and the
lane's FORCED counter counts it. A header or member write therefore costs each lane at most one
lookup. A member write changes all eight members of the row at once.

A header or member read uses free slots only. If the window passes with no free slot, the read
is abandoned, the ``OP_CMD`` write is answered with SLVERR, and ``OP_DATA`` is unchanged. With
WINDOW at 0, a header or member write takes the first slot offered, and a header or member read
is abandoned. Range and local SRGB reads need no slot and always succeed.

Ordering:

- A lookup sees each table either wholly before or wholly after a write. Within one pipeline,
  once a lookup has seen the new contents, all later lookups do too.
- A lookup of pipeline ``p`` whose request is taken before the ``OP_CMD`` write's data and
  address are both accepted sees the old contents. One whose request is taken after the write
  response sees the new contents. In between, the boundary falls at a point that depends on the
  lane's free cycles, and it is free to fall anywhere.
- Because lanes apply one write at different cycles, two pipelines can resolve one label
  differently for up to the window plus the latency, or longer after a reset (see *Resets*).
- The write response comes only after all lookups that used the old contents have left the
  result ports. Software can therefore rely on it before it writes the SRGB table.
- A lane takes its slot no later than the request taken WINDOW + 12 ``core_clk`` cycles after
  the ``OP_CMD`` write's data and address are both accepted. The response comes within
  WINDOW + 48 ``core_clk`` cycles of that point, unless ``reg_bready`` holds it.
- A SRGB write changes the entry at one ``core_clk`` edge. Lookups whose results launch before
  the write's data and address are accepted use the old entry, those whose requests are taken
  after the response use the new one, and in between the order is free but monotonic.
- Because equal ranges resolve by preference, then start, then entry number, the result does
  not depend on the order of writes.

Two update orders are safe while traffic runs. With a spare row, you write the new members
into it, then write the header to point at it. Without a spare row, you rewrite the row in place
with the unused members at weight 0, then write the header with the new count.

Register port
-------------

The port takes one write and one read at a time, and they run independently. It takes the
address and the data of a write in either order, and the write runs once it has both.
``reg_awready`` falls at the edge that takes the address and ``reg_wready`` at the edge that
takes the data. Both are 1 again from the edge at which the response is accepted.
``reg_arready`` falls at the edge that takes a read address and is 1 again from the edge at
which the read data is accepted. Responses are held until the master accepts them.

Sensor and alarm
----------------

While CONTROL[0] is 1, the sensor interface converts continuously, alternating temperature and
supply voltage, and stores each code in TEMP or VOLTAGE with bit 16 set. Conversions start
within 1 us after the bit is set. The sensor black box ``thermal_sensor`` starts a conversion
when ``start`` is 1 at a rising edge of its ``ref_clk``, with ``select`` 0 for temperature and 1
for voltage, and returns the code with a one-cycle ``valid`` pulse four ``ref_clk`` cycles
later, the figure assumed in the sensor's views. It ignores ``start`` while it converts.

``overtemp_alarm`` is registered on ``reg_clk``, and STATUS[2] reads it. It is set when TEMP[16]
is 1 and the temperature code is above THRESHOLD. Once set, it stays set until the code is at or
below the clear level, which is THRESHOLD minus HYSTERESIS, or 0 where HYSTERESIS is larger than
THRESHOLD. The alarm is 0 while TEMP[16] is 0. It is computed in every ``reg_clk`` cycle from
TEMP and both registers, so it follows a new code, or a write of THRESHOLD or HYSTERESIS, within
two ``reg_clk`` cycles. The rule gives these boundaries:

=========== ============ ========================== ===========================================
THRESHOLD   HYSTERESIS   Set by codes               Once set, cleared by codes
=========== ============ ========================== ===========================================
400         0            401 and above              400 and below, as in release 1.0
400         5            401 and above (not 400)    395 and below (396 to 400 hold it)
3           10           4 and above                0 only (clear level floors at 0)
0           any          1 and above                0 only
=========== ============ ========================== ===========================================

With THRESHOLD at 0x3FF, its reset value, no code sets the alarm. An alarm that is already set
when THRESHOLD is raised to 0x3FF stays set until the code falls to the clear level, 0x3FF minus
HYSTERESIS.

A write of either register while the alarm is set moves the clear level, and the alarm clears
within two ``reg_clk`` cycles if the code is then at or below it. While the alarm is clear, a
write of THRESHOLD below the code sets it in the same time. The register takes the write at the
``reg_clk`` edge at which BVALID rises, and the alarm follows at the next edge. With HYSTERESIS at 0 the clear level equals THRESHOLD, and the alarm is that of
release 1.0, cycle for cycle.

The two registers are written one at a time, so a set alarm can clear between the writes
although the final values would hold it. Write first the register whose change lowers the clear
level: HYSTERESIS when both rise, THRESHOLD when both fall.

Release 1.0 specified the alarm as 1 while TEMP[16] is 1 and the code is above THRESHOLD. From
release 1.1 that statement is replaced by the rule above, which gives the same alarm while
HYSTERESIS is 0.

TEMP only ever holds a temperature code and VOLTAGE a voltage code. A ``reg_rst_n`` that comes
during a conversion, at any point from the start to the transfer of the code to ``reg_clk``,
abandons that conversion. After the reset you see the following:

- TEMP, VOLTAGE and CONTROL read 0, and the alarm is 0.
- No code of a conversion that was running when the reset came is ever stored.
- Conversions start again once you set CONTROL[0]. You can set it as soon as the port takes a
  write, while the sensor domain may still be in reset, and TEMP shows its first code within
  1 us of that write.
- Because the first conversion is a temperature conversion, VOLTAGE reads 0 until TEMP has
  shown a new code. The two then alternate as before.

Resets
------

Each reset is asserted asynchronously and released synchronously, and it must be held for its
minimum length while all clocks run. Inside each domain the reset is passed through two
further plain flip-flops, so that the domain's logic sees it assert and release on clock edges.
Counting the edges of the domain's clock:

- After the reset input falls, the domain works normally at the first two edges that follow the
  fall with setup met, and is in reset from the third. A fall inside the setup window of an edge
  can add one edge.
- The domain leaves reset at the fourth edge after the first edge that samples the reset input
  high (setup met). That fourth edge is the first at which a port of the domain takes a transfer.

============== ============================== ================================================
Reset          Minimum length                 Domains
============== ============================== ================================================
``core_rst_n`` 16 ``core_clk`` cycles         core
``reg_rst_n``  8 ``sensor_ref_clk`` cycles    register and sensor (the sensor domain has its
               (160 ns)                       own synchronizer on ``sensor_ref_clk``)
============== ============================== ================================================

``core_rst_n`` alone clears the lookup pipelines (a request in flight gives no result), the
range valid bits, the local SRGB (base and size 0, so every lookup drops), the SRGB sizes (so
every neighbour drops until written), the slot window (64), the FORCED counters and the table
operation in progress. SRGB bases, range entry fields and the memories keep their contents.
During the reset, requests are ignored and ``res_valid`` is 0. The register domain keeps
running. STATUS[0] reads 1, *core* registers and ``OP_CMD`` writes answer SLVERR, and an
``OP_CMD`` write still waiting for its response when the reset comes is answered with SLVERR.

``reg_rst_n`` alone clears the register port (``reg_awready``, ``reg_wready``, ``reg_arready``,
``reg_bvalid`` and ``reg_rvalid`` are 0, and transfers in progress are dropped without a
response), CONTROL, THRESHOLD, HYSTERESIS, TEMP, VOLTAGE, OP_ADDR, OP_CMD and OP_DATA, the sensor
interface and ``overtemp_alarm``. An access to HYSTERESIS in the first cycle after the reset ends
follows the same rules as one to any other register. A conversion in progress is abandoned, as
*Sensor and alarm* describes. The minimum length of ``reg_rst_n`` lets the sensor end such a
conversion while the sensor domain is still in reset, for a conversion of at most seven
``ref_clk`` cycles. A shorter pulse can leave codes in the wrong register. Lookups continue. A
table operation in progress is cancelled in each lane that has not ended it, and a lane whose
write has not gone ahead by the rule of *Lane interface* keeps its old contents. The port takes
a new ``OP_CMD`` write after the reset, but the operation starts only when the cancellation has
ended in every lane.

Both resets together clear all of the above.

A reset of either domain that ends a header or member write can leave the lanes that applied it
with the new contents and the others with the old, so software must write that entry again
after the reset.

Lane interface
--------------

This section is internal. It fixes the ports between the top and ``resolver_lane``. The lane
is placed eight times without parameter overrides.

======================= ===== ====== =====================================================
Port                    Dir   Width  Meaning
======================= ===== ====== =====================================================
``core_clk``            in    1
``core_rst_n``          in    1      the core domain reset, already synchronized
``req_valid``           in    1      request from the top's request stage
``req_label``           in    20
``req_hash``            in    16
``req_neighbor``        in    6
``winner_valid``        out   1      registered at S12
``winner_drop``         out   1
``winner_adjacency``    out   16     0 when dropped
``winner_neighbor``     out   6      0 when dropped
``winner_index``        out   20     SID index, 0 when dropped
``update_load``         in    1      write ``update_data`` into staging word ``update_word``
``update_word``         in    2      staging word for loads
``update_data``         in    64
``update_start``        in    1      start ``update_op`` on this lane (one cycle)
``update_op``           in    3      operation code as in ``OP_CMD``
``update_addr``         in    8      entry, group or row
``update_seq``          in    1      sequence bit of the operation, per lane
``update_cancel``       in    1      cancel the pending operation (one cycle)
``update_done``         out   1      sequence bit of the last ended operation
``update_error``        out   1      the last ended operation was abandoned or cancelled.
                                     A cancel sampled while the operation is open sets
                                     it, also in the operation's last cycle. A cancel
                                     after the operation has ended changes nothing
``slot_window``         in    8      WINDOW
``readback_select``     in    4      16-bit slice of the staging register for read-back
``readback_data``       out   16     the slice selected by ``readback_select`` two cycles
                                     earlier
``forced_slot``         out   1      one-cycle pulse for each forced slot
``scan_en``             in    1
``test_mode``           in    1      holds the memories' chip enables low
``scan_in``             in    2
``scan_out``            out   2
======================= ===== ====== =====================================================

The lane registers every input but ``core_clk`` and the request at its pins before using it, so
an input driven by the top at one edge acts at the lane one edge later. Read-back returns the
staging register in sixteen 16-bit slices over one shared 16-bit bus, slice ``k`` holding bits
``[16k +: 16]``. The top selects a slice at one edge, registers the lane's bus beside the lane
at the third edge and takes the slice from that register at the fourth.

The staging register holds four 64-bit words, laid out as follows. A read operation puts its
result into the staging register in the same format.

============ ====== ===============================================================
Data         Word   Bits
============ ====== ===============================================================
range entry  0      [19:0] start, [39:20] end, [47:40] preference, [55:48] group,
                    [56] valid
local SRGB   0      [19:0] base, [39:20] size
header       0      [31:0]
member row   ``b``  [31:0] member ``2b``, [63:32] member ``2b+1`` (the data of member
                    bank ``b``)
============ ====== ===============================================================

The top toggles its sequence bit for lane ``k`` when it starts an operation there, and drives
``update_start`` only for the lanes that the operation concerns (all eight for a write, the
selected lane for a read). A lane holds one pending operation. A header or member operation is
offered first to the request that the lane samples two edges after the edge that samples
``update_start``. A forced slot takes the request sampled WINDOW + 2 edges after that edge. The
lane sets ``update_done`` to the operation's sequence bit when the operation ends or is
cancelled. A write ends 16 cycles after the edge at which it was applied (range and local SRGB)
or at which its slot was taken (header and member), so that no lookup that used the old
contents is still inside the block. A read ends when its data is in the staging register. The
top takes an operation as ended when the ``update_done`` of each concerned lane equals its
sequence bit.

Because the sequence bits belong to the core domain, like ``core_rst_n``, a register-domain
reset does not clear them. It makes the top assert ``update_cancel``, after which each lane
echoes the sequence bit of the cancelled operation. A write is applied two edges after the edge
that samples ``update_start`` (range and local SRGB) or when its slot is taken (header and
member). A range or local SRGB write goes ahead if the lane samples ``update_cancel`` at the
edge after the one that samples ``update_start`` or later, and a header or member write if the
lane samples it at the edge that samples the request of its slot or later. The lane then keeps
the new contents and still ends with ``update_error`` set. An earlier cancel leaves the old
contents.
