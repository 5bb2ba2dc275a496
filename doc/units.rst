Units of the completion reorder buffer
======================================

The core has three paths.
The request path (``crb_req_alloc``) turns requests into parts, tags and ring lines, writes each part's context and sends its header.
The completion path (``crb_cpl_parse``, ``crb_tag_ctx``, ``crb_dw_align``, ``crb_data_buf``) takes completion beats through five stages into the ring.
The release path (``crb_release``, ``crb_out_align``) reads the ring in order and turns lines into packet beats.

Latency
-------

A completion's last beat is taken at edge 1, and with its part at the head, no other access to its banks and ``rel_tready`` at 1, the beat that carries its last line leaves at edge 11.
The beat can come later when the completion's last byte falls in a beat that the next line closes, or in the second beat of a line that closes one beat and opens another.
A read of 133 bytes at offset 26 whose first completion (38 bytes, ring line 0) lands last is such a case, and its first beat leaves 12 cycles after the edge that takes that completion's last beat, so the bound we reach is 12 cycles against the specified 15.
The bench's ``test=latency`` measures 11 on its own cases.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Work in the cycle before it
   * - 1
     - input skid
     - the beat is on the port
   * - 2
     - stage A (parser register)
     - beat split, lane choice, header fields, context lookups issued from the skid head
   * - 3
     - stage B (rotated beat, context word, check)
     - doubleword rotation, done-bit lookup, window and range check
   * - 4
     - stage C (line slots)
     - line assembly, line index from the context, length check
   * - 5
     - bank macro write
     - bank arbitration, queue bypass
   * - 6
     - written bit
     - registered copy of the bank write
   * - 7
     - registered lookup of the written bit
     - lookup for both outcomes of the release decision
   * - 8
     - line read at the macro
     - release decision
   * - 9
     - line queue entry
     - bank read mux, rotation by eight-byte steps
   * - 10
     - output register
     - rotation by bytes, beat merge, ``tkeep``
   * - 11
     - transfer on ``rel_``
     -

Completion parser (crb_cpl_parse)
---------------------------------

The input skid holds two beats, and ``cpl_tready`` is a flop that is 1 while at most one beat waits.
The beat that arrives in the cycle it falls therefore always has a place, whatever the stages behind it do.

Each beat holds at most two completions in beat order.
The first continues the open completion or starts at doubleword 0, the second starts at doubleword 8.
They go to two lanes that alternate from one completion to the next, so a lane keeps its completion until it ends and the two completions of a beat always sit in different lanes.
A lane's shift is ``lower address[5:2]`` less the doubleword of its first payload word (4 or 12), modulo 16, and it is kept for the later beats of the completion.

- Stage A holds the beat, each lane's payload mask, shift and header fields, and the lookup state of each lane.
- Stage B holds each lane's header fields, its context word and its check result.
- Stage C holds the error events of the beat that left stage B.

The context lookups are issued from the head of the skid in every cycle until the beat moves into stage A, so the context word arrives while the beat sits there.
Two tags of one beat in one context bank take two cycles, because the second is looked up from stage A while the stage holds.
A word that arrives while stage A holds is kept in a capture register.

The check runs in stage A and its result goes into stage B.
A completion passes when its window is the active window, its index lies between the head and the tail, its done bit is clear, and no completion in stage B ends the same part.
Done bits hold every part ended by a completion that has left stage B, so these four terms cover every older completion.

Stage B decides the outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Term
     - Rule
   * - line of the first byte
     - ``(start x 64 + offset + bytes - byte count) >> 6``, and the next line from ``byte count - 64``, both from the stage B registers
   * - length check
     - byte count from 1 to the part's bytes
   * - end of the part
     - error status, or ``byte count + lower address[1:0] <= 4 x length``
   * - beat order
     - the second completion fails its check when the first one ends the same part
   * - payload written
     - successful status, check and length check passed; later beats follow the header beat's outcome
   * - done bit
     - set at the edge that moves the beat on, for every part that ends
   * - error event
     - held in stage C until the lines of its beat are taken by the buffer, then handed to the release engine

A byte count of 0 is dropped as a length error, because its line would fall after the part.
The drop, error and timeout counts of each cycle go to ``crb_regs`` from flops, and a timeout also stops the allocator.

Every stage holds while the one after it holds, and stage A also holds for a second lookup.
``cpl_tready`` therefore falls when a bank queue is full, when two lines of a beat meet in one bank, when a beat completes more than two lines, when two lookups meet in one context bank, when a beat carries two error completions, and when two errors already wait.

Tag contexts (crb_tag_ctx)
--------------------------

Four 256 x 32 macros hold the contexts by tag bits [1:0], at address ``tag[9:2]`` (``tag[8:2]`` at 512 tags).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - [9:0]
     - start line
     - ring line of the part's first byte
   * - [15:10]
     - offset
     - address bits [5:0] of the first byte
   * - [25:16]
     - bytes
     - the part's length, 1 to 512
   * - [29:26]
     - queue
     - ``req_queue``
   * - [30]
     - continuation
     - second part of a split request
   * - [31]
     - split
     - first part of a split request, so its last line does not end the packet

Arbitration runs in each cycle in this order:

1. The two lookups. Two of one tag share a read, and the second of two tags in one bank is refused.
2. The allocator write, into any bank the lookups leave.
3. The release prefetch, into any bank still free.

The prefetch reads only tags below the allocator's tail, and the tail moves at the edge where the context write lands.
Read data goes back to each requester by a registered bank select.

Doubleword realigner (crb_dw_align)
-----------------------------------

Each lane rotates the beat by its shift, so doubleword ``p`` lands at line position ``(p + shift) mod 16``.
Positions at or above the shift continue the lane's open line, those below it start the next line.

- Stage B holds each lane's rotated beat, its rotated mask, its shift and the lane's end flag.
- Each lane keeps an accumulated line, the index of its open line and whether that line has data.
- Stage C holds two line slots with their indexes.

A lane closes its open line when position 15 is filled or its completion ends, and it also closes the next line when the completion ends in it.
The open line is the accumulated line with this beat's upper positions over it, and the next line is the rotated beat as it stands.
Line positions that no completion fills are outside the part, so lines are written whole without a mask.

The candidate lines of a beat are taken in beat order (the first lane's open and next line, then the second lane's), two a cycle.
Whether a beat fits in one cycle is judged while it is still in stage A, against the lane state it will meet, so the stage B hold starts from a flop.
A beat with more candidates sends two, and the rest, at most two, in the next cycle.

Data buffer (crb_data_buf, crb_data_bank)
-----------------------------------------

The ring has four banks by line bits [1:0], each of two 256 x 256 macros (bytes 0 to 31 and 32 to 63), at address ``line[9:2]``.
Each bank has a write queue two lines deep.

- A bank takes one line a cycle while its registered queue count is below two, so two lines of one beat in one bank go in over two cycles.
- The release read always wins its bank.
- A new line goes straight to the macro when the queue is empty and the bank is not read, otherwise it waits in the queue.
- The bank reports each write with its address, and its queue count after the cycle for the error wait.

Read data is muxed by a registered bank select in the cycle after the read.

Release engine (crb_release)
----------------------------

The allocator gives lines in tag order without gaps, so the engine reads the ring in order with one line pointer and moves the head at each part's last line.
A line is read when its written bit is set, or when its part has been ended by an error status, or once every window is left and its part never had a tag.

The decision is one cycle, from flops only:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Content
   * - ``written_current``
     - written bit of the line at the read pointer
   * - ``error_current``
     - error bit of the head part
   * - context queue
     - four prefetched contexts from the head on (lines less one, offset, end position, queue, continuation, split)
   * - ``line_in_part``
     - the line's place in the head part
   * - ``credit``
     - free places in the output line queue

The read happens when the context queue is not empty, a credit is left and either bit is set.
For the next cycle both outcomes are looked up beforehand, the bit for this line and the bit for the next line (or the next tag), from per-bank pointers that are flops.
A bank pointer moves only when its bank is read, and a bank is needed again four lines or four tags later, so the lookups are never stale.

The flag arrays are kept in banks like the macros, in groups of 32 behind one clock gate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Array
     - Size
     - Set and clear
   * - written
     - 1,024
     - set a cycle after the bank write, cleared by the read
   * - done
     - ``TAG_WINDOW``
     - set when a completion that ends its part leaves stage B, cleared when the head passes the part
   * - error
     - ``TAG_WINDOW``
     - set by the error wait, cleared when the head passes the part
   * - failed (from release 1.1 on)
     - ``TAG_WINDOW``
     - set with the done bit when the completion that ends its part has an error status, cleared when the head passes the part

Lines of a successful part are read by their written bits only, so its done bit serves the completion check alone and takes effect at once.
A poisoned completion sets the error bit but not the failed bit, so its part is read by written bits like a good one, and the last completion's later beats land before their line is read.
An error status lets the rest of its part go without written bits, so it must wait for every write of the part accepted before it.
Each waiting error (two at most) holds, per bank, the queue count taken when it arrived, and counts it down with each bank write.
Queues are in order, so the writes ahead of it are exactly those counted, and the error bit is set when all four counts are zero.
The first read it allows comes three cycles after the last of those writes, after their written bits are set.

Each read carries a line description to the output realigner: the packet offset, whether the line closes the previous beat (``merge``) or opens one of its own (``own``), whether it is the packet's last line, the last valid byte of the last beat, the queue and the error bit.

Output realigner (crb_out_align)
--------------------------------

The line queue holds three lines, because a place given at the decision comes back three cycles later, when the line leaves the queue.
Read data is rotated by eight-byte steps on the way in and by bytes at the head.

Beat ``k`` of a packet with offset ``o`` takes bytes 0 to ``63 - o`` from line ``k`` and the rest from line ``k + 1``.

- A line with ``merge`` closes the beat begun by the previous line, kept rotated in the previous-line register.
- A line with ``own`` opens a beat from its own bytes, when the offset is 0 or when it is the last line and holds the packet's last bytes alone.
- A line with both leaves the head in one cycle. The beat it closes goes to the output, and the beat it opens waits in the previous-line register (``waiting``) and goes out next, while a following line that opens no beat of its own moves into the register behind it.
- A first line with an offset gives no beat.

So a packet of ``L`` lines and at most ``L`` beats leaves the line queue in ``L`` cycles, and the ring releases one line a cycle.

The error flag of a beat is the head line's, the previous line's for a merged beat, and a sticky flag that holds from the first beat with an error through ``tlast``, across the second part of a split request.
The output register is the port, and its load waits for ``rel_tready`` when a beat is in it.

Request allocator (crb_req_alloc)
---------------------------------

- A request skid of two entries behind the registered ``req_ready``.
- A part register with the next part fully sized: address, bytes, doublewords, byte enables, continuation, split and the line tail after it.
- Tag and line tails, and a header output of two entries behind ``hdr_valid``.

A request that crosses 4 KB is cut there, and one that spans more than 128 doublewords is cut at its first 64-byte boundary.
Each kind of part is sized from the request alone and the choice comes last, so the second part needs nothing from the first.
A part goes out when a tag is free, its lines fit, the header output has room and its context write wins its bank.
The tail and the context move at that edge, so the prefetch never reads a context before it lands.
Once every window is left (``exhausted``), a part still goes out this way and takes its tag index and lines, but sends no header, and the release reads its lines without written bits and flags them.

``req_ready`` is judged on free space alone (two tags and nine lines), a free skid entry and the settings and window state.
Both outcomes of the cycle's context grant are sized ahead of it.

- A new ``settings_base`` is held and applied when no request is held or outstanding, and ``req_ready`` is 0 from its arrival until then and from a core reset until the first one.
- A completion timeout stops the allocator, parts included, until the head meets the tail.
  The window is then retired, and the next window upward that is not retired becomes active.
- A base that names a retired window moves to the next free one above it, and with none left the allocator stops until a core reset.

Clock gates and resets
----------------------

A ``crb_clock_gate`` (test enable on ``scan_en``) sits on each wide group, with the group's load as its enable, so the gated flops need no hold mux.

- Input skid entries, stage A beat and fields, stage B fields.
- Rotated beats and accumulated lines of both lanes, the two line slots.
- Each bank queue entry.
- Each group of 32 flag bits, whose enable also holds reset.
- Line queue entries, the previous-line register and the output register.
- Request skid entries, the part register and header entries.

Control flops have a synchronous reset from the synchronized core reset.
Registers that hold only data qualified by a valid flag (beats, lines, header fields, context words, queue entries) have no reset.
The ``rel_`` qualifiers (``tkeep``, ``tlast``, ``tuser``) are reset, so no control output is unknown after reset.
The AHB port's address-phase flops in ``crb_regs`` (``data_phase_q``, ``read_q`` and ``base_write_q``) take ``rst_fab_n`` itself as an asynchronous reset, which the fabric releases synchronously, and load only while ``ahb_hready`` is 1.
They take a transfer at the first ``clk_fab`` edge after the release, one edge before the synchronized fabric reset lets the registers behind them go, and ``ahb_hreadyout`` is 0 while ``data_phase_q`` is 1 and that reset is still asserted.
This is the block's only use of a reset without its synchronizer, and these flops are in no scan chain, since no ASAP7 scan flop has an asynchronous reset.
``read_index_q`` has no reset and loads with every transfer taken.

Lookups at 1,024 tags
---------------------

``crb1k`` is this RTL at ``TAG_WINDOW`` = 1,024, so only the logic that holds or looks up per-tag bits changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Logic
     - 512 tags
     - 1,024 tags
   * - done and error banks, four each by tag bits [1:0]
     - 128 bits a bank, 4 gated groups
     - 256 bits a bank, 8 gated groups
   * - parser's done-bit lookups, one a lane, from the stage A tag
     - 128:1 in each bank, then 4:1
     - 256:1 in each bank, then 4:1
   * - release's error-bit lookups (head and next tag) and the head's failed bit, from the bank tag pointers
     - 128:1 in the bank, then 4:1, pointers of 7 bits
     - 256:1 in the bank, then 4:1, pointers of 8 bits
   * - written-bit lookups
     - 256:1 in each bank, then 4:1
     - unchanged
   * - tag-context macros
     - address ``tag[8:2]``, 128 of 256 words
     - address ``tag[9:2]``, all 256 words
   * - window compare of the tag check, window search of the allocator
     - 5 bits, 32 windows
     - 4 bits, 16 windows

Each done and error lookup has one more 2:1 level, and every slot bit of an index (``tag[9:2]``) selects among twice as many inputs, so its fanout doubles.
The parser's lookup runs from the stage A tag flops through the check into stage B.
The release's lookups run from the bank tag pointers into ``error_current`` and ``failed_current``, which feed the one-cycle release decision.
The head's failed bit is looked up there from release 1.1 on, for the skip of a part ended by an error status.
The four context macros are used in full, 256 tags each, where at 512 tags half of every macro stays empty.

Error responses of crb1k-metal1
-------------------------------

``crb1k-metal1`` adds two ``clk_fab`` flops to ``crb_regs`` and nothing else.
``error_first_q`` is loaded by a transfer taken in the address phase (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``) at an unmapped address (``ahb_haddr[11:5]`` not 0), and ``error_second_q`` follows it one cycle later.
``error_first_q`` is reset by ``rst_fab_n`` and loads while ``ahb_hready`` is 1, as the other address-phase flops do.
It clears in the first ERROR cycle, and holds through the wait state of a transfer at the first edge after a fabric reset.
``error_second_q`` has the synchronous fabric reset on D.

- ``ahb_hreadyout`` is 0 while ``error_first_q`` is 1, and ``ahb_hresp`` is 1 while either flop is 1 and the synchronized fabric reset is released.
- ``ahb_hresp`` is gated by the synchronized fabric reset, as the read data is, and ``error_first_q`` is cleared by ``rst_fab_n`` itself, so the outputs read OKAY while the reset is asserted, between clock edges too.
- An unmapped transfer never loads ``read_q`` or ``base_write_q``, so its read data is 0 and its write has no effect.
- During the first ERROR cycle the fabric holds ``ahb_hready`` at 0, so no address phase is taken then.
- ``ID`` reads 0x4352_4202.


Register polarity of crb1k-b0
-----------------------------

``crb1k-b0`` has the RTL of crb1k-metal1, and it stores some data registers complemented so that the QN pin of their flop gives the readers the true value and the inverter behind it goes.
The RTL uses one wrapper for this, ``crb_inverted_reg``, a register that stores the complement of its input and gives the true value at its output, so the logic around it reads as before.
Synthesis cancels the inverter pair where the complemented register reads another register's QN pin through multiplexers.
Where a QN pin drives a wide fanout, synthesis keeps an inverter there as its buffer whatever the polarity, and puts a second one before the D pin of a complemented register behind it.
Registers keep their names, so the register-by-register proofs pair them with the RTL as before.

A register can be stored complemented when it is read only at these pins:

- the data inputs of multiplexers;
- the D pins of other registers;
- SRAM data pins;
- output ports.

A 2:1 multiplexer passes either polarity as long as both its data inputs share it.
Along a pipeline of data stages joined by multiplexers the stored polarity can therefore alternate from stage to stage, with no inverter at either end.
Where the parity of a path leaves a stage in the wrong polarity for a port, an SRAM pin, an adder or a comparator, one inverter a bit stays, at the narrowest point of the path.

The done, error and written bits (3,072 flops at 1,024 tags) are stored complemented too.
Their lookups are multiplexer trees, which pass either polarity, and their set and clear logic can take the complement in an inverting gate.

These registers stay true-valued:

- state machines, counters and pointers;
- registers read by an adder or a comparator;
- the registers of the clock-domain crossings and every synchronizer;
- the reset synchronizers;
- the registers of clock gate enables.

A register whose path into an SRAM data or address pin is hold-critical at FF keeps its inverter too.
The macros need 50 ps of input hold, and the early SRAM clock gives only about 17 to 33 ps of it at FF, so a stage taken off such a path would come back as a hold buffer, which is larger than the inverter.

Two more kinds of register stay true-valued, as the trial layouts of B0 showed:

- the entries of the output realigner's line queue, since every entry takes the SRAM read data and a complemented entry puts an inversion on that path, which sets setup;
- the realigner's ``rotated_q``, ``accumulated_q`` and stage C data, whose QN pins drive wide fanouts.

The registers to change are chosen from a census of the flop inverters by unit and reader class, taken by ``scripts/flop_inverters.py`` on crb1k's synthesized netlist.
The census is taken again after B0's synthesis and at sign-off.
In crb1k-b0 these registers are stored complemented:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_out_align``
     - ``rel_tdata``, ``rel_tkeep``, ``rel_tlast`` and ``rel_tuser``
   * - ``u_cpl_parse``
     - entry 0 of the completion skid
   * - ``u_req_alloc``
     - entry 0 of the header output queue
   * - ``u_release``
     - the written, error and done flags

Size
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Flops
     - Largest groups
   * - ``crb_data_buf``
     - 4,170
     - eight queue entries of 520 bits
   * - ``crb_release``
     - 3,370
     - done, error and written bits
   * - ``crb_dw_align``
     - 3,168
     - rotated beats, accumulated lines, line slots
   * - ``crb_out_align``
     - 2,696
     - line queue, previous line, output register
   * - ``crb_cpl_parse``
     - 1,952
     - input skid, stage A beat
   * - ``crb_req_alloc``
     - 576
     - header entries, request skid, part register

Synthesis of the whole block at 1,024 tags gives about 68,600 cells, of which 16,200 are flops, and about 64,000 at 512 tags (15,100 flops).
