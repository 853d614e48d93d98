Bhujang-ER interface
====================

The Bhujang-ER router (``spike_router``) moves 32-bit address events between
four link ports, one local port to the neuron arrays and its own lookup
tables. This document gives what you can see at its ports and registers, in
enough detail to build a checker from it. Each link port is served by one
instance of ``link_partition`` (``u_link0`` to ``u_link3``), and the local
port by the top level itself.

Events
------

An event is one 32-bit word.

========  ==========  =====================================================
Bits      Field       Meaning
========  ==========  =====================================================
31        parity      even parity of the whole word (XOR of bits 31 to 0 is 0)
30:16     timestamp   15-bit time, wrapping at 2^15
15:10     reticle     source reticle of the event
9:0       neuron      neuron within the reticle, and the lookup index
========  ==========  =====================================================

Timestamp order
~~~~~~~~~~~~~~~

Timestamp ``a`` is *earlier* than ``b`` when ``(b - a) mod 2^15`` lies in
1 to 2^14 - 1. Equal timestamps, and timestamps exactly 2^14 apart, are
neither earlier nor later than each other.

The router releases events in timestamp order only while every event held by
one output merge lies inside one window shorter than 2^14 (16,384) ticks.
You must keep the spread of timestamps in flight inside that window. Outside
it the comparison can be cyclic (for example heads at 0, 10,923 and 21,846,
each earlier than the next). The router then still issues exactly one event
per cycle and loses none, but the order is the one given by the fallback
rules below.

Ports of spike_router
---------------------

Every port except the clocks, resets and ``test_mode`` is synchronous to the
clock named in the table.

==========================  =====  =====  ============  ===========================================
Port                        Dir    Width  Clock         Function
==========================  =====  =====  ============  ===========================================
``clk_router``              in     1                    router clock, 118 MHz
``rst_router_n``            in     1      async         router reset, active low
``clk_fabric``              in     1                    fabric clock, 50 MHz, asynchronous
``rst_fabric_n``            in     1      async         fabric reset, active low
``linkK_rx_data``           in     32     clk_router    event from the neighbor on link K (K = 0 to 3)
``linkK_rx_valid``          in     1      clk_router    event valid
``linkK_rx_ready``          out    1      clk_router    router accepts the event
``linkK_tx_data``           out    32     clk_router    event to the neighbor on link K
``linkK_tx_valid``          out    1      clk_router    event valid
``linkK_tx_ready``          in     1      clk_router    neighbor accepts the event
``local_rx_data``           in     32     clk_router    event from the neuron arrays
``local_rx_valid``          in     1      clk_router
``local_rx_ready``          out    1      clk_router
``local_tx_data``           out    32     clk_router    event to the neuron arrays
``local_tx_valid``          out    1      clk_router
``local_tx_ready``          in     1      clk_router
``ahb_hsel``                in     1      clk_fabric    AHB-Lite slave select
``ahb_haddr``               in     16     clk_fabric    byte address
``ahb_htrans``              in     2      clk_fabric    transfer type
``ahb_hwrite``              in     1      clk_fabric    write
``ahb_hsize``               in     3      clk_fabric    transfer size, only 3'b010 is accepted
``ahb_hwdata``              in     32     clk_fabric    write data
``ahb_hready``              in     1      clk_fabric    previous transfer done
``ahb_hreadyout``           out    1      clk_fabric    this slave is ready
``ahb_hresp``               out    1      clk_fabric    1 for ERROR
``ahb_hrdata``              out    32     clk_fabric    read data
``test_mode``               in     1      static        1 during scan test, 0 in functional mode
``scan_en``                 in     1      both          1 while scan chains shift
``scan_in``                 in     9      both          chain inputs, chain 8 on clk_fabric
``scan_out``                out    9      both          chain outputs
==========================  =====  =====  ============  ===========================================

The wait states and minimum reset lengths given below hold at the rated
frequencies, 118 MHz and 50 MHz.

An input port accepts an event at a rising edge of ``clk_router`` at which
both ``_rx_valid`` and ``_rx_ready`` are high. ``_rx_valid`` and ``_rx_data``
may change before the event is taken, and only the handshake edge counts. An output port issues an
event at an edge at which ``_tx_valid`` and ``_tx_ready`` are high. Once
``_tx_valid`` is high it stays high, with ``_tx_data`` unchanged, until the
event is taken, unless the port is disabled or reset. ``_rx_ready`` and
``_tx_valid`` come straight from registers, so neither depends on an input
in the same cycle. A port accepts and issues at most one event per cycle.

HBURST, HPROT and HMASTLOCK are not used, so you leave them unconnected.
Burst transfers are served as a sequence of single transfers.

Ports of link_partition
-----------------------

All ports are synchronous to ``clk_router``. Every output comes straight from
a register, and every input goes to registers inside the partition, with no
path from an input port to an output port.

==========================  =====  =====  ===================================================
Port                        Dir    Width  Function
==========================  =====  =====  ===================================================
``clk_router``              in     1      router clock
``rst_router_n``            in     1      reset from the top's retiming register, active low
``test_mode``               in     1      scan test, bypasses the reset retiming register
``scan_en``                 in     1      scan shift enable
``scan_in``                 in     8      chain inputs
``scan_out``                out    8      chain outputs
``partition_index``         in     2      strap, the link number K of this partition
``port_enable``             in     5      enable of each port (link0 to link3, local)
``link_rx_data``            in     32     link K input
``link_rx_valid``           in     1
``link_rx_ready``           out    1
``link_tx_data``            out    32     link K output
``link_tx_valid``           out    1
``link_tx_ready``           in     1
``bus_out_data``            out    32     launched event
``bus_out_valid``           out    5      one bit per destination (link0 to link3, local); own bit is 0
``bus_in_data``             in     128    events arriving at the four merge slots, slot s in bits 32s+31 to 32s
``bus_in_valid``            in     4      one bit per merge slot
``credit_out``              out    4      one-cycle pulse per event popped from each merge slot
``credit_in``               in     5      credit pulses returned by each destination; own bit tied low
``cfg_req``                 in     1      one-cycle configuration request
``cfg_write``               in     1      1 for a write
``cfg_addr``                in     12     word address within the partition
``cfg_wdata``               in     32     write data
``cfg_ack``                 out    1      one-cycle acknowledge
``cfg_rdata``               out    32     read data, valid with ``cfg_ack`` and held after it
==========================  =====  =====  ===================================================

The merge slots of partition K hold, in order, the three other links in
increasing number and then the local port. For link 1 the slots are link0,
link2, link3 and local. The local merge in the top has four slots, link0 to
link3. The top connects source ``i``'s ``bus_out_valid[j]`` and
``bus_out_data`` to the slot of destination ``j`` that serves ``i``, and that
slot's ``credit_out`` bit to source ``i``'s ``credit_in[j]``. Both pass the
spine registers described below.

``cfg_req`` is high for exactly one cycle. ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` are stable from that cycle until the cycle after ``cfg_ack``.
The partition answers every request with exactly one ``cfg_ack`` pulse, and
the top issues no new request to a partition before the previous one has
been answered. The answer to a write carries no defined ``cfg_rdata``.

``cfg_addr`` is a word address inside the partition. With ``cfg_addr[11]``
set it selects the table, with ``cfg_addr[10:1]`` the entry index and
``cfg_addr[0]`` the upper word. With ``cfg_addr[11]`` clear,
``cfg_addr[7:0]`` is the word offset in the partition's register window
(registers at words 0x00 to 0x3F, MAP at 0x40 to 0x7F). The top forms it
from HADDR as ``{1, HADDR[12:2]}`` for a table and ``HADDR[9:2]`` for a link
register window. PORT_ENABLE and the local port's registers are answered in the
top and never appear on the configuration bus.

Spine registers
~~~~~~~~~~~~~~~

The event buses, the credit pulses and the configuration bus are registered
once in the top on their way to or from a partition. These spine registers
are placed along the north edge, above the partition that each one serves.
They are cleared by the top's router reset, which leaves reset in the same
cycle as the partitions.

======================  ======================================================  ===========
Path                    Registered in the top                                   Added delay
======================  ======================================================  ===========
events to link K        per source, the 32 data bits and the valid bit for K,   1 cycle
                        above the ``bus_in`` pins of K
events to local         nothing, the local merge's arrival registers end        none
                        the link buses
credit pulses           every pulse from a merge back to a source               1 cycle
configuration request   ``cfg_req``, ``cfg_write``, ``cfg_addr`` and            1 cycle
                        ``cfg_wdata`` of each partition
configuration answer    ``cfg_ack`` and ``cfg_rdata`` of each partition         1 cycle
port enables            PORT_ENABLE, one register set for all five ports        1 cycle
======================  ======================================================  ===========

PORT_ENABLE is registered once in the top for all five ports, not once for
each partition. Every partition, the local lookup and the local merge take
their enables from that one register set.

The top loads ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` only when it
starts an access, and starts none to a partition before that partition has
answered, so they stay stable at the partition's pins from its ``cfg_req``
until after its ``cfg_ack``. Accesses to the local port's registers and table
and to PORT_ENABLE pass no spine register.

Routing an event
----------------

Lookup table
~~~~~~~~~~~~

Each port has its own table of 1,024 entries, indexed by the event's neuron
field. A table is two 512x64 SRAM banks: bank = ``neuron[9]``, row =
``neuron[8:0]``. An entry is stored as a 64-bit word under a (64,57) SEC-DED
code.

=========  ================  ================================================
Bits       Field             Meaning
=========  ================  ================================================
15:0       target            address that replaces the event's address
20:16      mask              destinations: bit 16 link0 to bit 19 link3, bit 20 local
28:21      delay             axonal delay in timestamp ticks
56:29      reserved          written as zero, ignored
62:57      hamming           check bits c0 to c5
63         overall           even parity of the whole 64-bit word
=========  ================  ================================================

The code numbers the positions of a 63-bit Hamming word from 1 to 63. Check
bit ``c_k`` sits at position 2^k, and data bits 0 to 56 fill the other
positions in increasing order (data bit 0 at position 3, bit 1 at 5, bit 2
at 6, bit 3 at 7, bit 4 at 9, and so on). ``c_k`` is the XOR of the data
bits whose position has bit ``k`` set. The overall bit makes the XOR of all
64 stored bits zero.

A read computes the syndrome ``s`` (the XOR of the positions of all set bits
of the Hamming word) and the overall parity ``p`` of the 64 stored bits.

=====  =====  ===================================================================
s      p      Outcome
=====  =====  ===================================================================
0      0      no error
any    1      single error: the bit at position ``s`` is inverted (none when s = 0); counted in SINGLE_ERRORS
not 0  0      double error: the event is dropped; counted in DOUBLE_ERRORS, its index held in ECC_STATUS unless an earlier one is held
=====  =====  ===================================================================

Tables are not initialized by any reset. You must write every entry that an
event can look up before you enable the port that looks it up.

Defective-reticle map
~~~~~~~~~~~~~~~~~~~~~

Each link partition holds a map of 64 entries, one for each source reticle,
and a DEAD_MASK register that names the destinations that are out of
service. A map entry is ``{steer, steer_mask[4:0]}`` and resets to zero. The
local port has no map.

When ``steer`` is set for the event's reticle and the table's mask names at
least one destination in DEAD_MASK, the mask becomes ``(mask & ~DEAD_MASK) |
steer_mask``. Otherwise the table's mask is used unchanged. Only copies bound
for a dead destination are moved, so one map entry serves every table entry
of the reticle.

Forming the copies
~~~~~~~~~~~~~~~~~~

For each accepted event the router, in this order:

1. drops the event if its parity is wrong (PARITY_ERRORS);
2. reads the table entry, correcting a single error and dropping the event
   on a double error;
3. applies the map (link ports only);
4. clears the mask bit of the port the event came in on, since an event is
   never returned to its sender;
5. drops the event if the mask is now zero (ZERO_MASK_DROPS);
6. clears the mask bits of disabled destinations, adding one to
   DISABLED_DROPS for each cleared bit;
7. sends one copy to each remaining destination. Every copy carries the
   entry's target address, the timestamp plus the delay modulo 2^15, and new
   even parity.

The copies of one event are launched in the same cycle, only when every
destination has room for it, so a multicast is never split or partly
delivered.

Output merge
------------

Each output (four links and local) has a merge with one slot per source.
Each slot holds up to ``MERGE_DEPTH`` events (8 in this release) and keeps
them sorted, so its earliest event is at its head.

Insertion
~~~~~~~~~

An arriving event is placed before the first held event that it is earlier
than, or behind the last event if there is none. That event and every event
behind it move back by one place, whatever their own order. Events with
equal timestamps therefore leave a slot in arrival order. The event that the
merge pops in the same cycle is taken out first, so an event that is earlier
than everything left in the slot becomes its head in the cycle it arrives.

Choice
~~~~~~

In each cycle in which the merge releases an event, it takes one head:

1. the head of slot ``i`` is taken if, for every other occupied slot ``j``,
   head ``j`` is not earlier than head ``i`` when ``j > i``, and head ``i``
   is earlier than head ``j`` when ``j < i`` (the earliest head, the lowest
   slot among equal ones);
2. if no head satisfies rule 1 (cyclic timestamps), the lowest occupied slot
   is taken.

Exactly one head is taken whenever any slot is occupied.

Wait bound
~~~~~~~~~~

A merge releases an event in a cycle only when the output register can take
it and, for every source named in SOURCE_MASK, that source's slot is
occupied or its wait count has reached WAIT_BOUND. The wait count of a slot
is set to zero in the cycle an event arrives in it. It counts up by one in
every other cycle in which the slot is empty and some slot of the merge is
occupied, and stops at 255. The count is not cleared by a release, so a
source that stays silent is waited for once, not once per event.

The wait counts and the release rule read the state from before the edge, so
the first event after a silence waits exactly WAIT_BOUND cycles. With
WAIT_BOUND at zero, or SOURCE_MASK at zero (the reset state), the merge
never waits. SOURCE_MASK protects the order only against an empty source.
Copies from one source carry different axonal delays, so an event with an
earlier timestamp can arrive after a later one has been released, and no
global order holds on a port across such arrivals. An event that arrives after a later event has already been
released is not put back in order: it is issued in its turn among the
current heads.

Disabled output
~~~~~~~~~~~~~~~

While a port is disabled, its merge pops the head of every occupied slot in
every cycle and discards it, returns the credits, and empties its output
stage, so ``_tx_valid`` is low. An event that arrives at a disabled merge is
placed in its slot and discarded at the next edge. DRAINED counts every
discarded event, the heads popped from the slots and the at most two events
taken from the output stage, except an output event whose handshake happens
at that edge, which is issued. Every copy formed at E4 is therefore issued,
counted in DISABLED_DROPS at its source or counted in DRAINED at its
destination, exactly once. Sources keep sending to an enabled destination
while another is disabled. The merge takes its enable through one more
register, so draining starts one cycle after the port sees the bit cleared. An output held back by
``_tx_ready`` low is ordinary back pressure: its slots fill, and the sources
that feed it stop launching events that need it.

Output stage
~~~~~~~~~~~~

The output stage holds two events, the output register and one skid entry.
The merge releases into it only when the skid entry is empty at the start of
the cycle, so ``_tx_ready`` loads only registers. After back pressure has
filled both entries, the first edge with ``_tx_ready`` high issues an event
but releases none, and the port still issues an event at every edge.

Credits
~~~~~~~

Each source keeps one credit count per destination, set to ``MERGE_DEPTH``
by a router reset. A launch takes one credit of every destination it sends
to, and each ``credit_in`` pulse gives one back. A launch in a cycle uses
the count from before that cycle, so a credit returned in the cycle of a
launch can serve the next launch, not that one. A credit pulse passes one
register in the top (the spine register above the source partition, or the
local port's credit register) and then the source's own ``credit_in``
register, so the count takes it at the third edge after the pop.

Latency and throughput
----------------------

Every port accepts one event per cycle and every output issues one per cycle
when there is no contention: none of the port's own events waits for a
credit, and no table access takes its SRAM. An event held back at a busy
output holds back the port's later events, so ``_rx_ready`` falls now and
then in mixed traffic although the port's other outputs are free. Latency is counted from the input handshake at
edge E0 to the output handshake, when the output is free, every slot of its
merge that SOURCE_MASK names is occupied or WAIT_BOUND is zero, and
``_tx_ready`` is high. The credit loop is counted from a launch to the launch
that reuses the merge entry it freed, when that entry is popped at the first
opportunity.

======================  =========  ===========
Source to destination   Latency    Credit loop
======================  =========  ===========
link to another link    8 cycles   7 cycles
local to link           8 cycles   7 cycles
link to local           7 cycles   6 cycles
======================  =========  ===========

There is no local to local pair, because an event never returns to the port
it came in on. The worst latency is 8 cycles, against the limit of 9.
MERGE_DEPTH (8) covers the longest credit loop of 7 with one entry to spare,
so a stream of one event per cycle from one input to one output keeps its
latency for every event. A slot with fewer entries than the loop has cycles
would stall such a stream. At a depth of 6 it would lose one cycle in every 7
to a link.

Every pair passes the same stages up to the launch.

=====  ===========================================================================
Edge   Stage
=====  ===========================================================================
E0     event taken into the receive skid buffer
E1     parity checked, map read, SRAM address and enable taken by the macro
E2     SRAM data captured, both banks
E3     bank selected, SEC-DED corrected
E4     mask formed, timestamp plus delay, parity, credits checked; event launched
=====  ===========================================================================

Stages E1 to E3 never stall. An event launches from E3 when the launch queue
is empty, or later from the queue of 4, in order. The receive skid buffer
issues only while the lookups in E1 to E3, the queue's entries and the new
lookup come to at most 4. A dropped event keeps its place in E1 to E3 and
takes no queue entry.

After the launch a link destination has one more stage than the local one.

=====  ========================================  ========================================
Edge   Link destination                          Local destination
=====  ========================================  ========================================
E5     spine register above the partition        event inserted in the merge slot
E6     event inserted in the merge slot          merge choice; output register loaded
E7     merge choice; output register loaded      output handshake
E8     output handshake
=====  ========================================  ========================================

The credit loop follows the event and then its credit pulse edge by edge.

=====  ============================================  ============================================
Edge   Link destination                              Local destination
=====  ============================================  ============================================
L      event launched, one credit taken              event launched, one credit taken
L+1    spine register above the destination          event inserted in the merge slot
L+2    event inserted in the merge slot              merge pops it, ``credit_out`` loaded
L+3    merge pops it, ``credit_out`` loaded          spine register above the source
L+4    spine register above the source               source's ``credit_in`` register
L+5    source's ``credit_in`` register               count takes the credit
L+6    count takes the credit                        next launch can use it
L+7    next launch can use it
=====  ============================================  ============================================

A source on the local port takes its credits from the local port's credit
register in the top instead of a spine register, at the same edge.

Registers
---------

The AHB-Lite port on ``clk_fabric`` reaches every table and register. Only
32-bit transfers to word-aligned addresses are accepted.

Address map
~~~~~~~~~~~

==================  =========================================  ============
Byte address        Target                                     Domain
==================  =========================================  ============
0x0000 - 0x1FFF     local port table                           router
0x2000 - 0x3FFF     link0 table                                router
0x4000 - 0x5FFF     link1 table                                router
0x6000 - 0x7FFF     link2 table                                router
0x8000 - 0x9FFF     link3 table                                router
0xA000 - 0xA0FF     local port registers, PORT_ENABLE           router
0xA100 - 0xA1FF     block status                               fabric
0xC000 - 0xC3FF     link0 registers and map                    router
0xC400 - 0xC7FF     link1 registers and map                    router
0xC800 - 0xCBFF     link2 registers and map                    router
0xCC00 - 0xCFFF     link3 registers and map                    router
others              none: ERROR
==================  =========================================  ============

Inside a register window, an offset that names no register reads as zero
and ignores writes. Bits outside a register's fields read as zero and ignore
writes.

Table entries
~~~~~~~~~~~~~

Entry ``n`` of a table occupies two words: the lower word at ``8n`` and the
upper word at ``8n + 4`` from the table's base.

============  ======  ==============================================================================
Word          Access  Function
============  ======  ==============================================================================
upper (+4)    write   stages bits 63:32; nothing is written to the table
lower (+0)    write   commits the entry: stored bits 31:0 from this write, 56:32 from the staged word
                      bits 24:0, and check bits from the encoder
lower (+0)    read    stored bits 31:0, as held, with no correction
upper (+4)    read    stored bits 63:32, as held, check bits included
============  ======  ==============================================================================

With CONTROL.raw set, a commit stores all 64 bits as written (stored bits
63:32 equal the staged word) so that you can plant single and double errors.
The staged word is cleared by a router reset, so after a router reset you
write the upper word again before the lower one. Each table has its own
staged word, and a commit leaves it as it is. CONTROL.raw of a port applies to
commits to that port's table.

A commit or a table read takes the SRAM for one cycle, and no lookup issues
in that cycle. A write of the upper word only stages it and does not take
the SRAM. A lookup of the same entry that issued before that cycle reads the
old entry, and one that issues after it reads the new one.

Port registers
~~~~~~~~~~~~~~

The register windows of the four links and of the local port have the same
layout. Every register resets to zero on a router reset. The counters are
16 bits, wrap, and are cleared by a write of any value. A write that clears
a counter or ECC_STATUS in the cycle in which it would record an event wins,
and that event is not recorded. An event dropped for bad parity is not
looked at further, so it never counts as an ECC error.

Once ECC_STATUS holds a double error, later ones are counted in
DOUBLE_ERRORS alone until you write the register. A double error in the
cycle of that write is not recorded, so the next one becomes the first.

======  ===============  ======  =======================================================
Offset  Register         Access  Bits
======  ===============  ======  =======================================================
0x00    CONTROL          rw      [0] raw: table commits store the check bits as written
0x04    WAIT_BOUND       rw      [7:0] merge wait bound in cycles
0x08    SOURCE_MASK      rw      [3:0] sources, by slot, that the merge waits for
0x0C    DEAD_MASK        rw      [4:0] destinations out of service (link windows only)
0x10    ECC_STATUS       rw      [9:0] index of the first double error since a router
                                 reset or the last write, [16] a double error has been
                                 seen; a write clears both
0x20    PARITY_ERRORS    rw      [15:0] events dropped for bad parity
0x24    SINGLE_ERRORS    rw      [15:0] single errors corrected
0x28    DOUBLE_ERRORS    rw      [15:0] events dropped for a double error
0x2C    DISABLED_DROPS   rw      [15:0] copies dropped for a disabled destination
0x30    ZERO_MASK_DROPS  rw      [15:0] events dropped with an empty mask
0x34    DRAINED          rw      [15:0] events discarded by this port's disabled merge
0x100   MAP[r]           rw      at 0x100 + 4r, r = 0 to 63: [4:0] steer_mask, [5] steer
                                 (link windows only)
======  ===============  ======  =======================================================

The local window holds one more register.

======  ===============  ======  =======================================================
Offset  Register         Access  Bits
======  ===============  ======  =======================================================
0x80    PORT_ENABLE      rw      [3:0] link0 to link3, [4] local
======  ===============  ======  =======================================================

A disabled port holds ``_rx_ready`` and ``_tx_valid`` low. Events already
accepted when a port is disabled are still routed. Every port takes
PORT_ENABLE through one register in the top, so a write reaches all five
ports in the same cycle, one cycle after PORT_ENABLE is loaded. A
PORT_ENABLE write has taken effect at every port when its AHB transfer
completes.

The block status window holds one register on the fabric clock.

======  ===============  ======  ==========================================================
Offset  Register         Access  Bits
======  ===============  ======  ==========================================================
0x00    BLOCK_STATUS     ro      [0] the router domain is out of reset; a write is ignored
======  ===============  ======  ==========================================================

Transfers
~~~~~~~~~

An IDLE or BUSY transfer gets a zero-wait OKAY. A NONSEQ or SEQ transfer
with HSIZE other than 3'b010, with HADDR[1:0] not zero, or to an address
outside the map gets the two-cycle ERROR response at once. A transfer to a
router target while the router domain is in reset also gets ERROR, and so
does every transfer during a fabric reset (Resets).

Every other transfer is carried into the router domain by a four-phase
request and acknowledge, and ``ahb_hreadyout`` is low until it is done. The
slave raises its request only while its synchronized acknowledge is low, so
it never takes the acknowledge of an earlier access as its own. A transfer
to a partition passes one spine register each way, which adds two
``clk_router`` cycles (17 ns) and so at most one wait state.

======================================================================  ====================
Transfer                                                                Wait states, at most
======================================================================  ====================
block status window                                                     1
PORT_ENABLE                                                             5
local port register, or write of the upper word of the local table      6
local table read, either word, or commit                                7
link register or map entry, or write of the upper word of a link table  7
link table read, either word, or commit                                 8
======================================================================  ====================

Because the clocks are asynchronous, a router-domain transfer can take one
wait state less at some phases of the two clocks. A transfer whose address
phase comes in the cycle in which the previous router-domain transfer
completes can take two wait states more, and one that comes a cycle later one
more. A transfer to a router
target gets ERROR if the slave sees the router domain in reset at its
address phase or while it waits for the acknowledge.

Resets
------

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
``rst_router_n``   Every event in flight is dropped. Maps, registers, counters, wait counts,
                   credits, merge slots, buffers and PORT_ENABLE are cleared. Tables keep their
                   contents. Every port holds ``_rx_ready`` and ``_tx_valid`` low. AHB
                   transfers to router targets get ERROR until the router domain is out of
                   reset and BLOCK_STATUS[0] reads 1.
``rst_fabric_n``   The AHB slave drops its request and answers every transfer with ERROR.
                   A data phase held when the reset comes ends with ERROR, or with OKAY
                   if its access completes in that cycle. ``ahb_hreadyout`` is high except
                   in the first cycle of each ERROR response. Tables, registers and traffic
                   are not touched.
=================  ==========================================================================

The router reset is taken asynchronously by its synchronizer and released
synchronously. The router domain then passes the reset through retiming
registers, so the partitions, the spine registers and the top's own router
logic enter reset two ``clk_router`` edges after ``rst_router_n`` falls, all
at the same edge. The AHB slave takes ``rst_fabric_n`` through a two-stage
synchronizer as data, so that it can answer the bus throughout the reset. An
address phase gets ERROR from the third ``clk_fabric`` edge after
``rst_fabric_n`` falls until the second edge after it rises, each one edge
later with synchronizer uncertainty. Both clocks must run while
either reset is low. Each reset must be held low for at least 320 ns (16
fabric clock cycles).

The sums below give the length that each reset needs, with the router clock
period of 8.474 ns and the fabric period of 20 ns. A synchronizer is counted
as one period for the phase of its input and one for each of its two stages.

A router reset must last until the slave has seen the router domain in reset
and dropped its request, so that no access is repeated after the reset. An
access in flight is cleared at both ends of the configuration bus in the same
cycle, so its length does not count here.

===============================================================  ========  =======
Part                                                             Cycles    Time
===============================================================  ========  =======
retiming registers, until the router domain is in reset          2 router  16.9 ns
router state through the slave's synchronizer                    3 fabric  60.0 ns
slave ends the transfer and drops its request                    1 fabric  20.0 ns
total                                                                      96.9 ns
===============================================================  ========  =======

A fabric reset drops the request, but the router domain may already have
taken it. The reset must last until that access has finished and its
acknowledge is low again at the slave, so that a transfer started in the
first cycle after the reset never takes that acknowledge as its own. The
longest such access is a table read in a partition. The request falls while
the access runs, so the acknowledge falls one cycle after it rises.

===============================================================  ========  ========
Part                                                             Cycles    Time
===============================================================  ========  ========
reset through the slave's synchronizer, request falls            3 fabric  60.0 ns
request in the second stage of the router's synchronizer         1 router  8.5 ns
access started on the configuration bus                          1 router  8.5 ns
partition table read, with one spine register each way           8 router  67.8 ns
acknowledge falls                                                1 router  8.5 ns
acknowledge through the slave's synchronizer                     3 fabric  60.0 ns
total                                                                      213.2 ns
===============================================================  ========  ========

The 320 ns minimum covers the longer sum with 106.8 ns to spare, and the
synchronizers that release each reset add to that margin. After a fabric
reset the slave raises its first request only once its synchronized
acknowledge is low, so an acknowledge that is still high when the reset ends
delays the first transfer instead of ending it.

The router domain leaves reset 4 ``clk_router`` cycles after
``rst_router_n`` rises (5 with synchronizer uncertainty), every partition in
the same cycle. BLOCK_STATUS[0] follows the router domain 2 to 3 fabric
cycles late.

A transfer in flight when a reset asserts ends as follows.

===============================  ============================================================
Case                             Outcome
===============================  ============================================================
router reset, acknowledge had    OKAY; read data is the value read before the reset
reached the fabric side
router reset, acknowledge had    ERROR
not reached the fabric side
fabric reset, acknowledge had    OKAY; read data is the value read
reached the fabric side
fabric reset, acknowledge had    ERROR; the router side completes or ignores the access
not reached the fabric side
===============================  ============================================================

A write in flight is performed exactly as issued or not at all. It is never
performed twice, and never with other data or at another address.

Scan test
---------

With ``test_mode`` high the router reset's synchronizer and retiming
registers are bypassed, so ``rst_router_n`` drives its flops directly. The
AHB slave takes ``rst_fabric_n`` through its synchronizer in every mode. You
hold both resets high while shifting. With ``scan_en`` high both clocks shift the
chains, each at up to 25 MHz, and the SRAMs are disabled. Chains 0 to 7 run
on ``clk_router`` through the top and then ``u_link0`` to ``u_link3``, and
chain 8 runs on ``clk_fabric``.

Changes
-------

=======  ====================================================================
Release  Change
=======  ====================================================================
1.3      ECC_STATUS holds the index of the first double error since a router
         reset or the last write. Release 1.2 held the index of the last one.
1.4      The AHB slave answers every transfer during a fabric reset with
         ERROR and keeps ``ahb_hreadyout`` high otherwise. Release 1.3 held
         ``ahb_hreadyout`` low in reset and, out of it, ended a data phase
         held across the reset, or taken in the reset, with OKAY and no access.
=======  ====================================================================

A failing row or bank gives a burst of double errors. If you read ECC_STATUS
after the burst, as a polling driver does, release 1.2 showed only the last
index, and a later error in another entry hid the first one. The first index
names the entry that failed first. Bit 16, the clear on write, the write's
priority over a double error in the same cycle, DOUBLE_ERRORS and every other
register are as in release 1.2.
