Interface specification
=======================

``pec_cluster`` is one packet engine cluster of the router network processor.
Headers arrive on a 64-bit ingress stream and are stored in a header memory of
32 slots. Three engines, each running eight threads in strict rotation, take
headers from a ready queue, rewrite them under microcode, look up routes
through the neighbouring lookup block and queue the slots for egress. An
AHB-Lite slave on the fabric clock loads the microcode, enables the engines and
reads the counters.

This document gives what is seen at the ports, in the AHB registers and in the
engine's address space. It is the reference for the testbench and the
reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 75 MHz (13.333 ns). Every port except AHB and ``scan_*_fab`` belongs to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion and release.
   * - ``hclk``
     - in
     - Fabric clock, 50 MHz (20 ns), asynchronous to ``clk``. The bridge also works with any slower ``hclk``, and each reset must then last three of its cycles.
   * - ``hresetn``
     - in
     - Fabric reset, active low. Asserted asynchronously, released synchronously to the rising edge of ``hclk``, as the AMBA system reset controller provides.

The two resets are independent. ``rst_n`` is released inside the block through a
two-stage synchronizer in each clock domain that sees it. ``hresetn`` resets
the fabric domain directly, without a release synchronizer, so its release is
timed at the port like any other ``hclk`` input.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 60 ns (three ``hclk`` cycles, which also covers three ``clk`` cycles)
     - Every core-domain register takes its reset value: engines disabled, every
       thread at PC 0 with an empty instruction register and no error, no
       thread parked, all 32 slots free, all queues empty, counters zero,
       microcode unlocked. The contents of every SRAM (microcode, header memory,
       register files) become undefined, so the microcode must be loaded again
       before an engine is enabled. While ``rst_n`` is low and for two ``clk``
       cycles after it rises, ``ing_ready``, ``egr_valid`` and ``lkq_valid``
       are 0 and ``lkr_valid`` is ignored. ``ing_ready`` rises at the third
       ``clk`` edge after ``rst_n`` rises. A header cut by the reset is lost,
       and an egress header cut by it ends without ``egr_last``. Bridge
       transfers follow the rules in `AHB transfers across a reset`_.
   * - ``hresetn`` alone
     - 60 ns (three ``hclk`` cycles)
     - The AHB slave and the fabric side of the bridge return to idle
       (``ahb_readyout`` 1, ``ahb_resp`` 0). The core keeps running, and its
       registers and memories keep their contents. A transfer in progress is
       abandoned, since the AHB master shares ``hresetn``. The first transfer
       may start in the first ``hclk`` cycle after ``hresetn`` rises.
   * - both
     - 60 ns
     - Both of the above.

The ingress source, the egress sink and the lookup block share ``rst_n`` with
the cluster, so none of them holds a transfer or a lookup across a core reset.

Ports
-----

Every output is driven from a register, and no path runs combinationally from
an input to an output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ing_valid``
     - in
     - 1
     - Ingress beat valid.
   * - ``ing_ready``
     - out
     - 1
     - Ingress beat accepted when ``ing_valid`` and ``ing_ready`` are both 1 at a rising edge of ``clk``.
   * - ``ing_last``
     - in
     - 1
     - Last beat of a header.
   * - ``ing_data``
     - in
     - 64
     - Header bytes, byte 0 of the beat in bits 7:0.
   * - ``egr_valid``
     - out
     - 1
     - Egress beat valid. Once set, it stays set with ``egr_data`` and ``egr_last`` unchanged until the beat is accepted.
   * - ``egr_ready``
     - in
     - 1
     - Egress beat accepted when ``egr_valid`` and ``egr_ready`` are both 1.
   * - ``egr_last``
     - out
     - 1
     - Last beat of a header.
   * - ``egr_data``
     - out
     - 64
     - Header bytes, same byte order as ingress.
   * - ``lkq_valid``
     - out
     - 1
     - Lookup request valid. Held with tag and key until accepted.
   * - ``lkq_ready``
     - in
     - 1
     - Lookup request accepted when ``lkq_valid`` and ``lkq_ready`` are both 1.
   * - ``lkq_tag``
     - out
     - 5
     - ``{engine[1:0], thread[2:0]}`` of the sending thread.
   * - ``lkq_key``
     - out
     - 64
     - Route key. Bits 63:32 come from ``LK_SEND``, bits 31:0 from ``LK_KEY_LO``.
   * - ``lkr_valid``
     - in
     - 1
     - Lookup response valid for one cycle. There is no ready. At most one response per cycle.
   * - ``lkr_tag``
     - in
     - 5
     - Tag of the request being answered.
   * - ``lkr_result``
     - in
     - 32
     - Lookup result.
   * - ``ahb_sel`` ... ``ahb_resp``
     - 
     - 
     - AHB-Lite slave on ``hclk`` (see `AHB-Lite slave`_): ``ahb_sel``, ``ahb_addr[13:0]``, ``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``, ``ahb_burst[2:0]``, ``ahb_prot[3:0]``, ``ahb_wdata[31:0]``, ``ahb_ready`` in; ``ahb_readyout``, ``ahb_rdata[31:0]``, ``ahb_resp`` out. ``ahb_burst`` and ``ahb_prot`` are not used.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in_core``, ``scan_out_core``
     - in, out
     - 8, 8
     - Scan chains of the ``clk`` domain. Each output is 0 while ``scan_en`` is 0.
   * - ``scan_in_fab``, ``scan_out_fab``
     - in, out
     - 8, 8
     - Scan chains of the ``hclk`` domain. Each output is 0 while ``scan_en`` is 0.

Header memory and slots
-----------------------

The header memory holds 32 slots of 128 bytes, 4 KB in all, at engine
addresses 0x000 to 0xFFF. Slot ``s`` holds bytes ``s*128`` to ``s*128+127``.
Beat ``b`` of a header in slot ``s`` is stored at bytes ``s*128 + 8*b`` to
``s*128 + 8*b + 7``, in the order of ``ing_data`` (bits 7:0 at the lowest
address). Memory is little-endian, so an engine's word load at ``s*128 + 8*b``
returns ``ing_data[31:0]`` of beat ``b`` and a load at ``s*128 + 8*b + 4``
returns ``ing_data[63:32]``.

Every slot is always in exactly one of these states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - free
     - at core reset, by ``HDR_FREE``, or after egress has read the last beat
     - when ingress takes it for a new header
   * - receiving
     - at the first beat of a header
     - when the last word of the header is written to the SRAM
   * - ready
     - after the last word is written
     - when ``HDR_NEXT`` returns it to a thread
   * - owned
     - ``HDR_NEXT`` returns it
     - by ``EGR_SEND`` or ``HDR_FREE``
   * - sending
     - ``EGR_SEND``
     - after egress has read its last beat

Ingress takes the lowest-numbered free slot. A header that arrives with no
free slot waits. The input buffer takes two beats, which may belong to two
headers, and then ``ing_ready`` stays 0 until a slot is freed. The hardware
does not check ownership. Microcode that stores to, sends or frees a slot it
does not own breaks these rules, and the result is undefined.

Ingress
-------

A header is the sequence of accepted beats up to and including the one with
``ing_last``. The first 16 beats are stored. Further beats are accepted and
dropped, and the header is marked truncated with a length of 16 beats. A
header enters the ready queue only after all its stored words are in the SRAM.
A truncated header enters the ready queue after its ``ing_last`` beat.
The ready queue holds 32 entries, so it never refuses a header. Headers enter
the ready queue in arrival order.

Egress
------

``EGR_SEND`` queues a slot and a length. The egress queue holds 8 entries and
is served in the order of the stores. An entry leaves the queue once egress
has read the header's last beat from the SRAM. Egress sends beats 0 to
``length-1`` of the slot, with ``egr_last`` on the final beat, and frees the
slot once the last beat has been read from the SRAM. A thread must not store
to a slot after its ``EGR_SEND`` or ``HDR_FREE``, because the slot can already
hold the next header.

Engines and threads
-------------------

Each engine runs eight threads. Every thread executes RV32I and the Zbb
extension, with its own 32 registers and its own 12-bit PC. Microcode
addresses wrap at 4 KB: the PC holds bits 11:0, and ``JAL``, ``JALR``,
branches and ``AUIPC`` read and write it as a 12-bit value zero-extended to 32
bits. The link that ``JAL`` and ``JALR`` write is the 12-bit address of the
next instruction, 0x000 at PC 0xFFC. All threads start at PC 0.

* ``FENCE`` and ``FENCE.I`` execute as no-operations.
* ``ECALL``, ``EBREAK``, every CSR instruction and every illegal instruction
  halt the thread.
* A jump or taken branch whose target has bit 1 set halts the thread.
* A misaligned load or store (a halfword at an odd address, a word at an
  address that is not a multiple of four) halts the thread.
* A load or store outside 0x0000 to 0x0FFF and outside the I/O window below,
  a load from a write-only register, a store to a read-only register, or a
  byte or halfword access to the I/O window halts the thread.

A halted thread has its error bit set in ``HALTED`` and issues nothing more
until a core reset. The halting instruction has no effect at all: no register
write, no memory write and no I/O side effect. The PC stays at its address.

Register ``x0`` reads as 0. After a core reset the contents of every other
register are undefined.

Engine I/O window
-----------------

Word loads and stores from 0x1000 reach the I/O window. ``slot`` means bits
11:7 of the value, which is the base address of the slot in the header memory.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Operation
   * - 0x1000
     - ``HDR_NEXT``
     - load
     - Pops the ready queue. Returns ``{20'b0, slot[4:0], length_minus_1[3:0], 2'b00, truncated}``, so the value with bits 6:0 cleared is the slot's base address. Replays while the queue is empty.
   * - 0x1004
     - ``EGR_SEND``
     - store
     - Queues ``slot`` (bits 11:7) for egress with ``length_minus_1`` from bits 6:3. The word returned by ``HDR_NEXT`` can be stored unchanged. Replays while the egress queue is full.
   * - 0x1008
     - ``HDR_FREE``
     - store
     - Returns ``slot`` (bits 11:7) to the free list.
   * - 0x100C
     - ``LK_KEY_LO``
     - store
     - Holds key bits 31:0 for this thread.
   * - 0x1010
     - ``LK_SEND``
     - store
     - Sends key ``{value, LK_KEY_LO}`` with the thread's tag, and parks the thread. Replays while the request queue (4 entries, including the request shown on ``lkq_*``) is full.
   * - 0x1014
     - ``LK_RESULT``
     - load
     - Returns the result of the thread's last lookup (0 after reset).
   * - 0x1018
     - ``THREAD_ID``
     - load
     - Returns ``{27'b0, engine[1:0], thread[2:0]}``, the thread's tag.

Unused bits of a stored value are ignored.

Replay
------

A replayed instruction does nothing: no register write, no memory write, no
I/O side effect, and the PC is unchanged. The thread executes it again in its
next slot. An instruction replays when:

* its header load or store loses the port in both of its attempts (stages S4
  and S5),
* ``HDR_NEXT`` finds the ready queue empty, or loses arbitration to another
  engine, in its single attempt (stage S4),
* ``EGR_SEND`` finds the egress queue full, or loses arbitration, in S4,
* ``LK_SEND`` finds the request queue full, or loses arbitration, in S4.

Every side effect (pop, queue, free, send, store) happens exactly once, in the
attempt that wins. Rotation never stalls, so a replay costs the thread eight
cycles and no other thread anything.

Lookup
------

``LK_SEND`` parks the thread. A parked thread issues nothing. The response
whose tag equals the thread's writes its result register and makes the thread
runnable. Responses can return in any order. A response whose tag is not
parked (including any tag with ``engine`` = 3) is dropped and counted in
``LK_DROPPED``.

.. list-table:: Lookup latencies
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``LK_SEND`` in its first I/O attempt (stage S4, cycle ``c``), request queue empty
     - ``lkq_valid`` high
     - cycle ``c+1``
   * - ``lkr_valid`` high in cycle ``r``
     - thread may issue in its slot, ``LK_RESULT`` returns the new result
     - from cycle ``r+2``

A thread issues in stage S0 in cycle ``t`` and reaches S4 in ``t+4``, so with a
40-cycle lookup (request accepted at ``t+5``, response at ``t+45``) it issues
again in cycle ``t+48``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or three engines access the same header bank in one cycle
     - One wins, chosen round-robin. The others try again in the next cycle and replay if they lose again. Their order is free. Two stores to one word take effect one after the other, in a free order.
   * - Ingress and engines on a header bank
     - Engines first. Ingress writes a bank in any cycle in which no engine uses that bank's port 0, and buffers up to eight words for each bank.
   * - Egress reads
     - Egress uses port 1 of both banks alone and never conflicts.
   * - Several engines fetch from one microcode bank
     - Each bank has two read ports. Engines that ask for the same word of one bank in one cycle share one read. A fetch that finds no port tries again in the next cycle, up to three attempts. A fetch that loses all three does not replay its instruction: the instruction commits, and the thread's next slot only fetches.
   * - AHB access and fetch on a microcode bank
     - The AHB access takes port 0 of its bank first. Fetches use the remaining ports.
   * - Several engines issue ``HDR_NEXT``, ``EGR_SEND`` or ``LK_SEND`` in one cycle
     - One of each kind per cycle, round-robin between engines. The others replay. The order between engines is free.
   * - ``HDR_FREE`` from several engines and egress in one cycle
     - All take effect.
   * - A response for a tag that is not parked
     - Dropped and counted.
   * - A second response for a tag that was already woken
     - Dropped and counted, unless the thread has parked again, in which case it is taken as the result of the new request. The lookup block answers each request exactly once.
   * - AHB microcode write while an engine runs (``STATUS`` bits 2:0 not 0)
     - ERROR, no write (see `Microcode reload`_).

AHB-Lite slave
--------------

The slave decodes 16 KB. Every access must be a word (``ahb_size`` = 2) at an
address that is a multiple of four. IDLE and BUSY transfers, and cycles with
``ahb_sel`` low, get a zero-wait OKAY. Every accepted transfer that reaches
the core adds wait states until the core has answered: six to ten ``hclk``
cycles at 50 MHz, since the request and the acknowledge each cross a two-stage
synchronizer and a transfer waits for the previous acknowledge to fall. An ERROR is the usual two-cycle response (``ahb_resp`` 1 with
``ahb_readyout`` 0, then with ``ahb_readyout`` 1) and has no effect.

.. list-table:: AHB map
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x0FFF
     - Microcode, 1024 words. Word ``w`` is instruction address ``4*w``.
   * - 0x1000 to 0x1028
     - Registers
   * - every other address
     - ERROR

A transfer completes with ERROR, and has no effect, when it is not a word
access, when its address is not mapped, when it writes the microcode while the
microcode is locked (`Microcode reload`_), when it writes a read-only
register, or when the core is in reset (`AHB transfers across a reset`_).
Transfers that are not word accesses, that are not mapped, or that start while
the fabric side sees the core in reset complete with ERROR without wait
states. Writes to read-only registers and refused microcode writes reach the
core first. Microcode reads are allowed at any time.

AHB register map
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x1000
     - ``CTRL``
     - RW
     - 0
     - 2:0 engine enable (bit ``e`` for engine ``e``). Others read 0.
   * - 0x1004
     - ``STATUS``
     - RO
     - 0
     - 2:0 engine clock running. 8 microcode locked, the OR of bits 2:0.
   * - 0x1008
     - ``HALTED``
     - RO
     - 0
     - 23:0 thread halted with error, bit ``8*engine + thread``.
   * - 0x100C
     - ``PARKED``
     - RO
     - 0
     - 23:0 thread parked, same bit order.
   * - 0x1010
     - ``FREE_SLOTS``
     - RO
     - 32
     - 5:0 number of free slots.
   * - 0x1014
     - ``HDR_IN``
     - RO
     - 0
     - Headers that entered the ready queue.
   * - 0x1018
     - ``HDR_OUT``
     - RO
     - 0
     - Headers whose last beat was accepted at egress.
   * - 0x101C
     - ``HDR_TRUNC``
     - RO
     - 0
     - Headers truncated at ingress.
   * - 0x1020
     - ``LK_SENT``
     - RO
     - 0
     - Lookup requests accepted on ``lkq``.
   * - 0x1024
     - ``LK_DROPPED``
     - RO
     - 0
     - Lookup responses dropped.
   * - 0x1028
     - ``ID``
     - RO
     - 0x50450113, with two engines 0x50450112
     - Block identifier. 31:16 0x5045, 15:8 major release, 7:4 minor
       release, 3:0 engine count. Release 1.0 reads 0x50450103.

Counters are 32 bits wide and wrap. Bits of an engine that is not built read
0, and writes to them are ignored.

Enabling an engine marks every instruction register of its threads empty, so
each thread fetches its next instruction afresh. Threads resume at their own
PC. Disabling an engine stops issue at stage S0. Instructions already in the
pipeline complete, lookups in flight still wake their threads, and the engine
clock stops eight cycles later. ``STATUS`` shows the clock state.

Microcode reload
----------------

The microcode is locked while any engine runs, that is while ``STATUS`` bits
2:0 are not all 0. An engine's bit is 1 from the cycle after the ``CTRL``
write that enables it until eight ``clk`` cycles after the write that
disables it, when its pipeline has drained and its clock stops. A microcode
write is judged in the ``clk`` cycle in which the bridge executes it
(`AHB transfers across a reset`_). It is written, and completes OKAY, if
``STATUS`` bits 2:0 are 0 in that cycle. Otherwise it completes with ERROR and
changes nothing. Release 1.0 kept the microcode locked from the first enable
until the next core reset.

To reload, software clears ``CTRL``, polls ``STATUS`` until bits 2:0 read 0,
writes the new microcode and sets ``CTRL`` again. Headers keep arriving and
wait in the ready queue meanwhile. An engine that is enabled again resumes
with its threads at their own PCs and their instruction registers marked
empty, so every thread fetches its next instruction from the new microcode.
Threads that were parked stay parked, and their lookup responses still wake
them, since the wake-up logic runs on the free clock. A thread can stop at
any instruction of the old program, holding its slot, its registers and
possibly a lookup in flight. The new image must therefore run correctly from
every PC at which a thread of the old one can stop. The simplest way is to
keep the old words and reach new code only through changed branches or jumps.

The table gives the outcome wherever a microcode write meets another event.
The bridge carries one AHB transfer at a time, and its handshake puts the
execute cycles of two transfers several ``clk`` cycles apart. A microcode
write therefore never executes in the same or the next cycle as another AHB
transfer. At the rated clocks, and with an ``hclk`` of up to twice the ``clk``
frequency (150 MHz), a write issued right after the ``CTRL`` write that
disables the last running engine executes after its drain and finds that
engine stopped. A faster ``hclk`` can let it execute within the drain, and it
then completes with ERROR.

.. list-table:: Microcode write against other events
   :header-rows: 1

   * - Event
     - Outcome
   * - ``CTRL`` write that enables an engine, before the microcode write
     - ERROR. The enable takes effect in the cycle after its own execute
       cycle, so every later write sees the engine running.
   * - ``CTRL`` write that enables an engine, after the microcode write
     - The write completes OKAY first, and the engine fetches the new word.
   * - ``CTRL`` write that disables the last running engine, executed in
       cycle ``d``
     - ERROR for a write executed in cycles ``d+1`` to ``d+8``, and OKAY from
       cycle ``d+9`` on. At the rated clocks the next transfer executes after
       cycle ``d+8``, so it is accepted.
   * - Engine clock stop
     - The clock stops in the cycle in which the engine's ``STATUS`` bit
       falls, and a write in that cycle is accepted. The engine's last fetch
       returned two cycles earlier, so no fetch of a stopped engine meets the
       write.
   * - Fetch by an engine
     - Cannot meet an accepted write, because no engine runs then.
   * - AHB read of the microcode
     - Cannot meet a write (one transfer at a time). A read after an accepted
       write returns the new word.
   * - Core reset (``rst_n`` low) in the same or the next cycle
     - The transfer follows `AHB transfers across a reset`_. The microcode
       becomes undefined in any case and must be loaded again.
   * - First transfer after ``rst_n`` rises
     - Every engine is disabled, so the microcode is unlocked, and a write
       that completes OKAY is written.
   * - First transfer after ``hresetn`` rises, core running
     - Judged as above. The fabric reset changes neither ``CTRL`` nor
       ``STATUS``.

AHB transfers across a reset
----------------------------

Every transfer to the core crosses a four-phase request and acknowledge
handshake between ``hclk`` and ``clk``.

* A transfer whose request has reached the core is executed exactly once.
* A transfer whose acknowledge has reached the fabric side completes OKAY,
  with its read data.
* Every other transfer completes with ERROR. After a core reset the microcode
  and registers are reset or undefined, so an ERROR transfer may or may not
  have been executed.
* While the fabric side sees the core in reset, every transfer to core space
  completes with ERROR. The fabric side sees ``rst_n`` through a two-stage
  synchronizer, so it sees the reset end between two and three ``hclk``
  cycles after ``rst_n`` rises. A transfer that starts in that window
  completes with ERROR and has no effect, and a later one completes normally.
* After its own reset each side ignores a request or acknowledge that is
  already high until it has seen it low.
* For two ``hclk`` cycles after ``hresetn`` rises the fabric side has not yet
  sampled ``rst_n``. A transfer to core space that starts in that time waits,
  with ``ahb_readyout`` low, until it has. It then completes normally, or with
  ERROR if the core is in reset.
