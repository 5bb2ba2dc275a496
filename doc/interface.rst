Interface of the completion reorder buffer
==========================================

The completion reorder buffer (``crb``) sits in the DMA read path between the PCIe 6.0 x8 controller on the west edge and the DMA engines on the east edge.
It takes read requests, gives each a tag and a run of lines in a 64 KB ring, sends one header a tag to the controller, writes the completions that come back out of order into the ring, and releases each request's data in request order.
This note gives what is seen at the ports and registers, fully enough to build a testbench from.
All times are in cycles of ``clk_core`` unless another clock is named.

Ports
-----

Every port is synchronous to the clock in its row.
Bit 0 is the least significant bit of every bus.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 
     - 1.0625 GHz (941 ps), west edge, from the controller's user clock
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``cpl_tdata[511:0]``
     - in
     - clk_core
     - completion stream, 16 doublewords a beat
   * - ``cpl_sop[1:0]``
     - in
     - clk_core
     - a completion header starts at doubleword 0 (bit 0) or doubleword 8 (bit 1)
   * - ``cpl_eop[1:0]``
     - in
     - clk_core
     - first (bit 0) and second (bit 1) completion that ends in this beat
   * - ``cpl_eop_dw0[3:0]``
     - in
     - clk_core
     - last doubleword of the first completion that ends in this beat
   * - ``cpl_eop_dw1[3:0]``
     - in
     - clk_core
     - last doubleword of the second completion that ends in this beat
   * - ``cpl_tvalid``, ``cpl_tready``
     - in, out
     - clk_core
     - completion handshake
   * - ``hdr_data[127:0]``
     - out
     - clk_core
     - request header to the controller
   * - ``hdr_valid``, ``hdr_ready``
     - out, in
     - clk_core
     - header handshake
   * - ``req_addr[63:0]``
     - in
     - clk_core
     - byte address of the first byte
   * - ``req_len[8:0]``
     - in
     - clk_core
     - length in bytes less one (0 to 511 for 1 to 512 bytes)
   * - ``req_queue[3:0]``
     - in
     - clk_core
     - DMA queue, returned in ``rel_tuser``
   * - ``req_valid``, ``req_ready``
     - in, out
     - clk_core
     - request handshake
   * - ``rel_tdata[511:0]``
     - out
     - clk_core
     - released data, 64 bytes a beat
   * - ``rel_tkeep[63:0]``
     - out
     - clk_core
     - byte qualifiers
   * - ``rel_tlast``
     - out
     - clk_core
     - last beat of a request's packet
   * - ``rel_tuser[4:0]``
     - out
     - clk_core
     - [3:0] queue, [4] error
   * - ``rel_tvalid``, ``rel_tready``
     - out, in
     - clk_core
     - release handshake
   * - ``clk_fab``
     - in
     - 
     - SoC fabric clock, 400 MHz (2.5 ns) at most, north edge, asynchronous to ``clk_core``
   * - ``rst_fab_n``
     - in
     - clk_fab
     - fabric reset, active low, asserted asynchronously and released synchronously, as AHB-Lite's ``HRESETn``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - clk_fab
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - clk_fab
     - AHB-Lite slave outputs
   * - ``clk_scan``
     - in
     - 
     - 200 MHz scan shift clock, south edge
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - test controls, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk_scan
     - sixteen scan chains

Every handshake is the usual valid and ready pair: a transfer takes place at a rising edge where both are 1, and a source that raises valid holds it and its data until the transfer.
The block's own ready and valid outputs come from flip-flops and never depend on the same cycle's valid, ready or data inputs.

Read requests
-------------

A request of ``len`` = ``req_len`` + 1 bytes at address ``a`` = ``req_addr`` is legal for every value of the three fields.
It takes ``ceil((a[5:0] + len) / 64)`` lines of the ring (one to nine), in ring order from the line after the previous request's last one.
The ring has 1,024 lines of 64 bytes.
Ring line ``n`` of a request holds the 64-byte aligned block of host memory that contains address ``(a & ~63) + 64n``, so byte ``a`` is at offset ``a[5:0]`` of the request's first line.

A request is split into two parts when it crosses a 4 KB boundary or when it spans more than 128 doublewords.
It is split at the 4 KB boundary in the first case, and at its first 64-byte boundary otherwise.
Each part gets its own tag and header, on consecutive tags, and the two parts cover the request's lines without a gap.
A 512-byte read at ``a[1:0]`` = 2, for example, spans 129 doublewords and is sent as 62 bytes and 450 bytes.
No request is refused, and the release sends both parts as one packet.

``req_ready`` is 0 in these cases, and 1 otherwise:

- the core is in reset, or has not yet taken its first settings since its reset (see Settings transfer);
- a new ``WINDOW_BASE`` has reached the core and requests are still outstanding;
- a completion timeout has been reported and requests are still outstanding, or no tag window is left;
- fewer than two tags or fewer than nine lines are free, or the header output is full.

While accepted requests wait for their tags, ``req_ready`` may also be 0.

The free-space test does not look at the waiting request, so ``req_ready`` can be registered.

Tags and the request header
---------------------------

A tag has 14 bits: ``{window, index}``.
The index has ``log2(TAG_WINDOW)`` bits (10 at 1,024) and counts headers in order, so part ``k`` since the core's reset gets index ``k mod TAG_WINDOW``.
The window has the remaining upper bits (4 at 1,024, 5 at 512) and is the core's active window, taken from ``WINDOW_BASE`` and moved only after a completion timeout.
An index is reused only after the part that held it has been released.

Headers leave in tag order, one a cycle at most.

.. list-table:: ``hdr_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - [63:0]
     - address
     - byte address of the part's first byte
   * - [73:64]
     - length
     - doublewords, 1 to 128: ``(address[1:0] + bytes + 3) >> 2``
   * - [77:74]
     - first byte enables
     - bytes of the first doubleword that the part reads
   * - [81:78]
     - last byte enables
     - bytes of the last doubleword, 0000 when the length is one doubleword
   * - [95:82]
     - tag
     - ``{window, index}``
   * - [105:96]
     - bytes
     - the part's length in bytes, 1 to 512
   * - [127:106]
     - 
     - zero

Completion stream
-----------------

Doubleword ``d`` of a beat is ``cpl_tdata[32d+31:32d]``, and byte ``b`` of a doubleword is bits ``[8b+7:8b]`` of it.
A completion is a four-doubleword header followed by its payload, in consecutive doublewords.
A header always starts at doubleword 0 or 8 of a beat, so it lies in one beat.

.. list-table:: Completion header
   :header-rows: 1
   :widths: 15 15 20 50

   * - Doubleword
     - Bits
     - Field
     - Value
   * - 0
     - [13:0]
     - tag
     - the tag from the request header
   * - 0
     - [18:16]
     - status
     - 000 successful, 001 unsupported request, 010 configuration retry, 100 completer abort, 111 completion timeout (reported by the controller)
   * - 0
     - [19]
     - poisoned
     - 1 on a completion with data whose payload must not be used (PCIe EP), read from release 1.1 on
   * - 1
     - [12:0]
     - byte count
     - bytes of the part still to come, this completion's included
   * - 1
     - [22:16]
     - lower address
     - bits [6:0] of the address of this completion's first byte
   * - 2
     - [9:0]
     - length
     - payload doublewords, 0 for a completion without data
   * - other bits, 3
     - 
     - 
     - zero, not checked

The first payload doubleword holds the aligned doubleword that contains the completion's first byte.
Bytes below ``lower address[1:0]`` in it, and bytes past the part's end in the last doubleword, carry no data.

Framing uses ``cpl_sop`` and ``cpl_eop``:

- ``cpl_sop[0]`` and ``cpl_sop[1]`` mark a header at doubleword 0 and 8.
- ``cpl_eop[0]`` marks the first completion that ends in the beat, whose last doubleword is ``cpl_eop_dw0``.
  ``cpl_eop[1]`` marks a second one, ending at ``cpl_eop_dw1`` > ``cpl_eop_dw0``, and is set only with ``cpl_eop[0]``.
- A header at doubleword 8 follows a completion that ended by doubleword 7, or an empty first half.
- The last doubleword given by ``cpl_eop`` agrees with the header's length (four plus the payload).
- ``cpl_tvalid`` may fall between the beats of a completion.

We rely on the controller for these rules of PCIe, and the block does not check them:

- The completions of one part arrive in address order, and each ends at a 64-byte aligned address or at the part's end (a read completion boundary of 64 or 128 bytes).
  Every ring line is therefore written by exactly one completion, whole, without a byte mask.
- No byte is delivered twice.
- An error completion ends its part, and no completion for that tag follows it.

Completion handling
-------------------

A completion is outstanding-checked against its tag:
the tag's window must be the active window, its index must lie between the oldest unreleased part and the newest sent one, and that part must not have ended.
A part ends with the completion that carries its last byte (byte count equal to its length in bytes), or with an error completion.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Completion
     - Outcome
   * - successful, tag outstanding, byte count at most the part's remaining length
     - its lines are written, and it ends the part when its byte count equals its payload's bytes
   * - successful, byte count 0 or over the part's length in bytes
     - dropped, counted in ``DROP_LENGTH_COUNT``
   * - tag not outstanding (other window, not sent, released, or ended)
     - dropped, counted in ``DROP_TAG_COUNT``
   * - status 001, 010, 100 or any code but 000 and 111, tag outstanding
     - ends the part with the error flag, payload discarded, counted in ``ERROR_COUNT``
   * - status 111, tag outstanding
     - as an error, counted in ``TIMEOUT_COUNT``, and the core moves to another window (below)
   * - successful and poisoned, tag outstanding, byte count at most the part's remaining length
     - written as a successful one, ends the part only when it carries the part's last byte, gives the part's packet the error flag, counted in ``ERROR_COUNT``

The line of a completion in its part is ``start + ((offset + bytes - byte count) >> 6)``, where ``start`` is the part's first line, ``offset`` its address bits [5:0] and ``bytes`` its length.
A part's end, and an error's end, takes effect only when every line write accepted earlier for that tag has landed in its bank.
Two completions of one tag in one beat are handled in beat order, so one that follows the part's end in the same beat is dropped.

The poisoned bit counts only with status 000.
A poisoned completion is checked against its tag and its part's length exactly as a successful one, so one that is dropped is counted as the same completion without the bit, in ``DROP_TAG_COUNT`` or ``DROP_LENGTH_COUNT``, and sets no flag.
With any other status the bit is ignored: a timeout stays a timeout and an error status stays one error that ends its part.
The controller goes on sending the rest of a read after a poisoned completion, under the same tag, so the part is released only when all of it has arrived, and its index is not reused before.
Release 1.0 does not read bit 19: it handles a poisoned completion as a successful one, releases its packet with the flag at 0 and does not count it.

A completion timeout means that the host may still answer later, while the controller already treats the tag as free.
After one, ``req_ready`` stays 0 until nothing is outstanding.
The timeout is reported at the fourth ``clk_core`` edge after the edge that takes its header beat, later by each edge that the completion path holds it, and ``req_ready`` is 0 from that edge.
The core then leaves the window and takes the next one upward (modulo the number of windows) that it has not left since its reset, and drops every completion of an old window from then on.
Parts that had not yet been given a tag when the timeout was reported are sent with tags of the new window.
Up to two headers that were already tagged may still leave with the old window's tags, and their parts finish in the old window before the move.
A window is used again only after a core reset.
When none is left, ``STATUS.WINDOWS_EXHAUSTED`` is 1 and ``req_ready`` stays 0 until a core reset.
Parts that have no tag by then never get one and send no header.
Each is released in request order within its request's packet, and the beats that hold its bytes carry the error flag and bytes of no meaning.
No counter counts these parts, and every completion that arrives from then on is dropped and counted in ``DROP_TAG_COUNT``.
At 1,024 tags there are 16 windows, at 512 there are 32.

Released data
-------------

Every accepted request gives exactly one packet on ``rel_``, in request order, a split request included.
Beat ``k`` of a packet holds the request's bytes ``64k`` to ``64k + 63``, byte ``j`` in ``rel_tdata[8j+7:8j]``.
``rel_tkeep`` is all ones but on the last beat, where it has ones in bits 0 to ``(len - 1) mod 64``.
``rel_tlast`` marks the last beat, and ``rel_tuser[3:0]`` carries ``req_queue`` on every beat.

``rel_tuser[4]`` is the error flag:

- It is 0 on every beat of a packet none of whose parts ended in error.
- Once it is 1 on a beat, it is 1 on every later beat of the packet, through the second part of a split request.
- It is 1 on the last beat of a packet one of whose parts ended in error, took a poisoned completion or had no tag when the last window was left, so the ``rel_tlast`` beat decides.
- A beat that carries a byte of a poisoned completion has the flag at 1.
- Beats with the flag at 0 carry the right bytes. Beats with the flag at 1 may carry any bytes.

The head request is released line by line as its lines land, so the first beats of a packet can leave before its last completion arrives.
A part that ends in error releases its remaining lines without waiting for them, once every line write accepted before its end has landed.
A part with a poisoned completion waits for every line, as a good one does.

Throughput and latency
----------------------

The ring takes two line writes and one line read a cycle.
With its lines landed and ``rel_tready`` at 1, the block releases one ring line a cycle, whatever the offsets and lengths of the packets.
Under a stream of completions offered every cycle, ``cpl_tready`` falls mainly when a bank's write queue is full, when two completions of one beat hit one bank, when a beat completes more than two lines, or when two context lookups in one beat need one context bank.
It also falls for a cycle on a beat with two error completions and while two errors wait for earlier writes to land.
From release 1.1 on, an accepted poisoned completion counts as an error completion here.
These are all the causes, and each of those that "may fall for a cycle" holds ``cpl_tready`` at 0 for at most one edge a beat.
With none of them, ``cpl_tready`` stays 1, and after it falls it is 1 again within 15 edges of the last beat taken.
A beat offered while ``cpl_tready`` is 0 is not taken.
On the sustained workload (512-byte reads at 64-byte alignment, completions split at random 64 or 128-byte boundaries, random order across tags, 0.5 µs round trip, ``rel_tready`` at 1) the block accepts at least 64,000 MB/s, counted as accepted beats times 64 bytes over the window.

When a request is at the head, its other lines are in their banks or not owed, no other line write or read competes for a bank and ``rel_tready`` is 1, the beat that carries a completion's last byte transfers on ``rel_`` at most 15 cycles after the edge that accepted that completion's last beat.
From release 1.1 on, the release pauses while an error or poisoned completion is on its way to its part's error flag, a few cycles, so the bound holds only when no such completion was accepted in the 15 cycles before.

Registers
---------

The AHB-Lite slave is on ``clk_fab``.
In crb, crb-eco1 and crb1k it has zero wait states (``ahb_hreadyout`` = 1) and always answers OKAY (``ahb_hresp`` = 0), except for the one wait state of a transfer at the first edge after a fabric reset (Resets).
crb1k-metal1 and crb1k-b0 answer ERROR at unmapped addresses, as Bus errors in crb1k-metal1 describes.
An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1.
Registers are 32 bits wide at word addresses.
A write with ``ahb_hsize`` other than 2 is ignored, a read of any size returns the whole word, and unmapped addresses read 0 and ignore writes.
Bits of a mapped register outside its fields are reserved: they read 0, and writes to them are ignored, as are writes to a read-only register.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4352_4201
   * - 0x004
     - ``CONFIG``
     - RO
     - [10:0] ``TAG_WINDOW``, [19:16] window bits (4 at 1,024, 5 at 512)
   * - 0x008
     - ``WINDOW_BASE``
     - RW
     - [window bits - 1:0] the tag window to use, reset 0
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``SETTINGS_BUSY``, [1] ``CORE_IDLE``, [2] ``WINDOWS_EXHAUSTED``, [window bits + 7:8] ``ACTIVE_WINDOW``
   * - 0x010
     - ``DROP_TAG_COUNT``
     - RO
     - [15:0] completions dropped for a tag not outstanding
   * - 0x014
     - ``DROP_LENGTH_COUNT``
     - RO
     - [15:0] completions dropped for a byte count over the part's length
   * - 0x018
     - ``ERROR_COUNT``
     - RO
     - [15:0] error completions with status other than 000 and 111
   * - 0x01C
     - ``TIMEOUT_COUNT``
     - RO
     - [15:0] completion timeouts

The counters are kept in the core, saturate at 0xFFFF and are cleared only by a core reset.
``STATUS`` bits 1, 2 and 8 to 12 and the counters are a copy that the core sends continuously, at most 20 ``clk_fab`` cycles old.
After a fabric reset they read 0 until the next copy arrives.
``SETTINGS_BUSY`` is 1 from a ``WINDOW_BASE`` write until the core has taken the value, and 0 otherwise, also while the core takes its settings after its own reset.
``CORE_IDLE`` is 1 when every accepted request's packet has left on ``rel_``.

Settings transfer
~~~~~~~~~~~~~~~~~

The window base is the only setting that is read per request.
It reaches the core in two steps, so that a reset of either side in any cycle can never leave the core with some bits of an old value and some of a new one.

1. After every write of ``WINDOW_BASE``, and whenever the core asks, the fabric side copies the register into a transfer register and raises a request.
   The transfer register changes only while that handshake is idle, and reset does not clear it.
   The core copies it into a holding register, acknowledges at once, and ``SETTINGS_BUSY`` falls once the acknowledge is back, within 20 ``clk_fab`` cycles with both sides out of reset.
2. The core applies the held value when nothing is outstanding.
   From taking the value until then, ``req_ready`` is 0.
   Requests accepted before the core takes the value use the old window, and every request accepted after ``SETTINGS_BUSY`` reads 0 uses the new one.

When a timeout and a new base wait for the same drain, the core first leaves the window for the timeout, sends the requests that it holds in the next window, and applies the base once those are released.

A base that names a window left after a timeout is moved to the next free window above it, modulo the number of windows, and with none free the core stops as when no window is left.

Tag window sizes
----------------

Release 1.2 adds ``crb1k``, the same block with ``TAG_WINDOW`` at 1,024, beside ``crb`` at 512.
Its ports are those of ``crb``, with the same widths, because a tag always travels as 14 bits.
What differs is how those 14 bits divide, and with it the registers and the number of windows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``crb`` (512 tags)
     - ``crb1k`` (1,024 tags)
   * - tag index, ``tag[index bits - 1:0]``
     - 9 bits
     - 10 bits
   * - window, the rest of the tag
     - 5 bits
     - 4 bits
   * - tag windows
     - 32
     - 16
   * - ``CONFIG``
     - 0x0005_0200
     - 0x0004_0400
   * - ``WINDOW_BASE``
     - [4:0]
     - [3:0]
   * - ``STATUS.ACTIVE_WINDOW``
     - [12:8]
     - [11:8]

Write data above the window field is ignored, and ``STATUS`` bits above ``ACTIVE_WINDOW`` read 0, as reserved bits do.

The core leaves a window when the drain after a completion timeout ends.
Timeouts reported while a drain is still under way are counted but leave no further window.
With timeouts that come one drain apart, the 16th since a core reset therefore leaves crb1k with no window.
``STATUS.WINDOWS_EXHAUSTED`` is then 1 and ``req_ready`` stays 0 until the next core reset.
crb, with 32 windows, gets there at the 32nd.

Bus errors in crb1k-metal1
--------------------------

Release 1.3 adds ``crb1k-metal1``, crb1k changed in metal only, whose AHB-Lite slave answers ERROR at unmapped addresses.
Nothing else changes at the ports, on ``clk_core`` or in the crossings.

A transfer is taken at a rising edge of ``clk_fab`` where ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all 1.
A taken transfer with ``ahb_haddr[11:5]`` other than 0 gets the two-cycle ERROR response of AHB-Lite, a read or a write of any size alike.

.. list-table:: ERROR response
   :header-rows: 1
   :widths: 34 22 22 22

   * - Data-phase cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - ``ahb_hrdata``
   * - first
     - 0
     - 1
     - 0
   * - second
     - 1
     - 1
     - 0

Such a write has no effect.
Every mapped access keeps OKAY and the wait states of crb1k, and that includes a write of a size other than a word and a write to a read-only register, which are still ignored.
IDLE and BUSY transfers (``ahb_htrans`` = 00 and 01) are not taken, so they get OKAY with no wait state at unmapped addresses too.

The next address phase is taken only with ``ahb_hready`` at 1, as before.
While this slave owns the data phase, the fabric's multiplexer drives ``ahb_hready`` from its ``ahb_hreadyout``.
A transfer whose address phase overlaps the first ERROR cycle is therefore taken at the end of the second.
The master may instead change ``ahb_htrans`` to IDLE in the second cycle, as AHB-Lite allows after an ERROR, and the held transfer is then not taken.
Unmapped transfers back to back each get their own two cycles.

A fabric reset ends a response in either cycle.
While ``rst_fab_n`` is asserted, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and ``ahb_hrdata`` is 0, from the moment it asserts, and the response does not resume after the release.
The reset's minimum length and the first transfer served after it are as in Resets, so an unmapped transfer at the first edge after the release gets one wait state with OKAY and then the two ERROR cycles.
A core reset does not disturb a response, which runs on ``clk_fab`` alone.

``ID`` reads 0x4352_4202 on crb1k-metal1 and crb1k-b0, so that software can tell the revisions that answer ERROR.
crb, crb-eco1 and crb1k read 0x4352_4201.

Revision B0
-----------

Release 1.4 adds ``crb1k-b0``, crb1k-metal1 built again on all layers.
Its ports and registers are those of crb1k-metal1, the ERROR response included, and ``ID`` stays 0x4352_4202.
Its top module is named ``crb1k``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two completions of one tag in one beat
     - handled in beat order with one context read; one after the part's end is dropped
   * - two completions in one beat in one context bank (tag bits [1:0]), different tags
     - the second is looked up a cycle later, order kept, ``cpl_tready`` may fall for a cycle
   * - two completions in one beat writing one data bank (line bits [1:0])
     - written in two cycles, ``cpl_tready`` may fall for a cycle
   * - release read and a line write in one bank
     - the read goes first, the write waits in the bank's queue (depth two)
   * - a line write and the read of the same line
     - cannot meet: a line is read only after it has landed, or after its part ended in error, which waits for all earlier writes of its tag
   * - a ring line or an index freed and allocated in one cycle
     - the new owner's writes are checked against its own tag, so the old owner's late completions are dropped
   * - ``WINDOW_BASE`` write against traffic
     - as in Settings transfer: outstanding requests finish in the old window
   * - completion timeout against a late completion for the same tag
     - the late completion is dropped, in the drain or after the move
   * - allocator context write against release prefetch and lookups
     - lookups first, then the write, then the prefetch; not seen at the ports
   * - two AHB accesses to one register
     - the bus orders them; a read in the cycle after a write returns the new value

Resets
------

Each reset is asserted asynchronously.
``rst_core_n`` may be released at any time and takes effect in the core after two ``clk_core`` edges.
``rst_fab_n`` must be released synchronously to ``clk_fab``, as AHB-Lite requires of ``HRESETn``, within the north inputs' budget of 0 to 1.25 ns after a rising edge at the block's registers (*Integration notes*, section Port budgets).
While a domain is in reset, its ports take nothing: ``cpl_tready``, ``req_ready``, ``hdr_valid`` and ``rel_tvalid`` are 0 for the core, and the AHB port takes no transfer with ``ahb_hreadyout`` at 1, ``ahb_hresp`` at 0 and ``ahb_hrdata`` at 0.
The core's handshake outputs fall as the reset asserts, not at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles, with ``clk_core`` running
     - Drops every outstanding request, empties the ring, clears the counters and the record of windows left, and abandons a header or packet in progress (``rel_tvalid`` falls without ``rel_tlast``, so the DMA engines are reset with it, and the controller's user reset comes with it, so no completion from before it returns).
       The core asks for the settings from the moment its reset asserts and takes the first value that the fabric sends after release; ``req_ready`` rises once it has arrived, within 40 ``clk_fab`` cycles with the fabric out of reset.
       A ``WINDOW_BASE`` write during the core's reset follows as an ordinary write, so requests accepted before ``SETTINGS_BUSY`` falls may still use the earlier value.
       ``cpl_tready`` rises at the third edge after release, so the first beat can be taken at the fourth, and a completion taken then is checked and dropped.
   * - ``rst_fab_n`` alone
     - 4 ``clk_fab`` cycles, with ``clk_fab`` running
     - Returns ``WINDOW_BASE`` to 0 and the status copies to 0, and abandons a settings transfer.
       The core keeps the settings it has until software writes ``WINDOW_BASE`` again, and traffic goes on.
       AHB transfers are served from the first ``clk_fab`` edge after release.
   * - both
     - both lengths
     - As power-on: the core takes window 0 once both are released.

An access in the first cycle after a reset ends waits for its ready on the core's ports: a request is taken once ``req_ready`` rises, and a completion once ``cpl_tready`` rises.
The AHB port serves a transfer whose address phase is at the first ``clk_fab`` edge after ``rst_fab_n`` rises as at any later edge, after one wait state (``ahb_hreadyout`` at 0 and ``ahb_hresp`` at 0 for one cycle), since the registers behind the port leave reset one edge later.
Transfers from the second edge on have no wait state.
A transfer whose address phase is at an edge while ``rst_fab_n`` is still low is not taken and completes with OKAY.

Test mode
---------

``scan_mode`` = 1 selects ``clk_scan`` for both domains and holds both synchronized resets inactive.
With ``scan_en`` at 0 the block then works as in functional operation, with both domains on ``clk_scan``.
``scan_en`` = 1 shifts the sixteen chains: fifteen of ``clk_core`` flops and one of ``clk_fab`` flops.
The chains are stitched after placement; in the RTL ``scan_out`` is tied to 0.
In functional operation both inputs are 0.
