Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case worked
through the plan. The plan and the specification were then fixed. A second
round of cases, found by reading the plan against the requirements, follows
in the same table (items 16 to 19). The microcode reload of release 1.1 was
worked through the same way, case by case against the changed specification,
before its RTL patch was written (items 20 to 24).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``HDR_NEXT`` at P with an empty ready queue. If S3 had written P+4 to the PC table and the fetch-ahead had loaded P+4, the replay would run the next instruction without a header.
     - serious
     - S7 is the only commit point. The PC table and instruction register are written there, and only for an instruction that commits.
     - bench run ``test=poll``: threads poll an empty queue, then a burst arrives, and every header is processed once
   * - 2
     - All 24 threads poll one word and a third of the fetches lose all attempts. If a lost fetch replayed its instruction, a thread that popped a slot would pop again and leak it, and a doubled ``EGR_SEND``, ``HDR_FREE`` or ``LK_SEND`` would corrupt the free list or send twice.
     - serious
     - A lost fetch never replays. The instruction commits, its thread's instruction register is marked empty and the next slot only fetches. Side effects happen only in the winning attempt. Equal-word fetches share a port.
     - bench run ``test=poll``; the double-free assertion in ``pec_hdr`` on every cycle; ``FREE_SLOTS`` reads 32 at the end of every traffic run
   * - 3
     - Eight ingress beats in 24 cycles needed both header banks free at once. With 20 engine accesses per program only about 7.7 such cycles remain, so ``ing_ready`` throttled below one header per 24 cycles.
     - serious
     - Ingress writes each bank on its own from an eight-word buffer per bank. A slot is ready only after its last word is written. A program makes at most 16 header accesses per header.
     - bench run ``test=workload``: ``FIGURE cycles_per_header`` at most 24 with a program at the limit
   * - 4
     - An engine disabled with ``HDR_NEXT`` in S4 and a thread parked. A frozen pipeline would pop or hold port 0 in every cycle, and the wake-up would land on a stopped clock.
     - serious
     - Disable stops issue at S0, and the gate closes after eight cycles. Parked bits and wake-up stay on the free clock in ``pec_lookup``.
     - bench run ``test=disable``: disable and re-enable in mid-traffic with a lookup outstanding
   * - 5
     - ``hresetn`` asserts after the core executed a write but before the acknowledge returned. A core reset returns read data 0 as OKAY.
     - serious
     - Four-phase handshake, data registers without reset, the exactly-once, OKAY and ERROR rules of the interface specification, stale request or acknowledge ignored until seen low, minimum reset lengths.
     - bench runs ``test=reset_core``, ``test=reset_fab`` and ``test=reset_min``: each reset at its minimum length in every cycle of a bridge transfer
   * - 6
     - AHB writes word 0x204 while an engine fetches it on port 1. The macro leaves the read undefined, and stale prefetched words run after a reload.
     - serious
     - Microcode is writable only while every engine is stopped (release 1.0: only between a core reset and the first enable, see item 16). Enable marks the instruction registers empty.
     - bench run ``test=ahb``: microcode write while an engine runs gets ERROR; reload after a core reset then enable runs only the new code
   * - 7
     - Register files turned by 90 degrees have their met4 supply strips parallel to the met5 straps, so no via reaches them.
     - serious
     - No 90-degree rotation. RF 2 is stacked in R0 and MX.
     - floorplan check in CI (macro orientation); sign-off grid and lvs
   * - 8
     - Tag {0,3} is outstanding across ``rst_n``. The late old response is taken as the new request's result.
     - minor
     - The lookup block shares ``rst_n`` (integration notes).
     - bench run ``test=reset_core``: core reset with lookups outstanding
   * - 9
     - A core reset after beat 5 of 12. The source resumes at beat 6, which the cluster takes as a new header.
     - minor
     - The ingress source and egress sink share ``rst_n``. A cut header is lost, and its egress stream ends without ``egr_last``.
     - bench run ``test=reset_core``: core reset in mid-header on ingress and egress
   * - 10
     - ``scan_out`` is the last flop's Q in ``func``, unknown after reset if that flop has no reset.
     - minor
     - Each scan output is the AND of ``scan_en`` and its chain's last flop.
     - scan stitch script; scan shift simulation and four-state simulation after reset
   * - 11
     - Four engines on four fetch ports lose 2 to 5% of their fetches, the whole throughput slack, and twelve macros do not fit.
     - minor
     - Two or three engines are supported with these memories.
     - cell count and throughput at the first synthesis (runs record)
   * - 12
     - One more register between S4 and ``lkq_valid`` or between ``lkr_valid`` and runnable moves the wake-up from slot t+48 to t+56.
     - minor
     - The latencies are fixed at one and two cycles.
     - bench assertions on both latencies (``test=latency``)
   * - 13
     - The units summed to 32,200 cells, and the plan's total of 33,000 after buffers was wrong.
     - minor
     - Corrected. The count is taken at the first synthesis.
     - first synthesis count (runs record)
   * - 14
     - At 3130 x 2350 um the trial coordinates put RF 0 10 um from the north edge and RF 2 outside the die.
     - minor
     - Macros are placed relative to the outline's edges.
     - floorplan check in CI
   * - 15
     - The notch edges were named from two points of view.
     - minor
     - Named by coordinate and as the lookup block's west and south edges.
     - integration notes, section Lookup ports on the notch
   * - 16
     - All threads are in mid-program, some parked, when software disables the engines, reloads the microcode and enables them. Resuming runs the new code from old PCs. Restarting at PC 0 loses every slot the threads held, and a second reload can leave ``ing_ready`` low for good.
     - serious
     - Release 1.0 accepted microcode writes only between a core reset and the first enable. Release 1.1 accepts them whenever every engine is stopped and leaves the new image's fit to the stopped threads to software (item 20).
     - bench runs ``test=ahb`` and ``test=reload``
   * - 17
     - ``rst_n`` falls just before a ``clk`` edge while engines fetch. The asynchronous clear changes address and chip select inside the SRAM's setup window and can disturb stored words. Simulation keeps the contents, so software that skips the reload passes every test.
     - serious
     - A core reset leaves every SRAM's contents undefined. The microcode must be reloaded before an engine is enabled, and a transfer not yet executed is cancelled with ERROR.
     - interface specification, section Clocks and resets; every bench run reloads the microcode after a core reset
   * - 18
     - ``hresetn`` rises and the master starts a NONSEQ write in the next cycle while a release synchronizer still holds the slave in reset. The address phase is lost and the write completes OKAY without effect.
     - serious
     - ``hresetn`` is released synchronously to ``hclk`` by the system and resets the fabric side directly, with recovery and removal timed at the port.
     - bench run ``test=reset_fab``: a transfer in the first cycle after ``hresetn`` rises completes with its effect
   * - 19
     - A word load at offset 30 of a slot spans two words and two banks. Without a rule the engine would return bytes 28 to 31 while a model returns 30 to 33 or traps.
     - serious
     - A misaligned halfword or word access and a jump or branch target with bit 1 set halt the thread and set its error bit, without any memory or I/O side effect.
     - bench run ``test=isa``: each misaligned case halts its thread, checked in ``HALTED``
   * - 20
     - Software disables the engines with threads in mid-program, some holding slots and some parked, loads a new image and enables them again. Each thread resumes at its old PC in the new code, and an image laid out afresh runs a wrong instruction there.
     - serious
     - Threads keep their PCs, slots and parked state across a reload, as the change asks. The specification requires a new image to run correctly from every PC at which an old thread can stop, and names the way to do it: keep the old words and branch to new code.
     - bench run ``test=reload``: reload in mid-traffic with a patched image, lookups outstanding; every header leaves exactly once, and the threads parked across the reload take the new path
   * - 21
     - The last engine is disabled and a microcode write follows at once. If the lock fell with the enable bit, the write on port 0 could meet a fetch-ahead of the draining pipeline on port 1 of the same word.
     - serious
     - The lock is the OR of the engines' running bits, which fall eight cycles after the disable, once the last fetch has returned. At the rated clocks the bridge puts the next transfer after the drain, so such a write is accepted.
     - model ``Control`` tests; bench run ``test=reload``: writes right after the disable at six ``hclk`` phases with 0 to 3 idle cycles, all OKAY, and twelve at a 200 MHz ``hclk``, OKAY at the clock phases that run uses
   * - 22
     - A microcode write and the ``CTRL`` write that enables an engine follow each other as closely as AHB allows. A write that slips past the enable changes a word that the engine may already have fetched.
     - serious
     - The bridge executes one transfer at a time and the enable takes effect in the cycle after its own, so a write after the enable is always refused and a write before it is always complete.
     - bench run ``test=reload``: writes just before and just after an enable, 0 to 4 idle cycles each side, and every thread's next key carries the new word
   * - 23
     - ``hresetn`` alone while the engines run, then a microcode write in the first cycle after it. If the fabric reset cleared the lock, the write would land under running engines.
     - serious
     - The lock lives in the core domain and follows the running bits alone. A fabric reset changes neither ``CTRL`` nor ``STATUS``.
     - bench run ``test=reload``: first write after each reset, alone and together, at the minimum length
   * - 24
     - The ECO removes the lock register from the routed layout. It sits in scan chain ``core2``, so the chain would break or fall to two flops below the others.
     - minor
     - The ECO links the register's scan input to its successor and keeps the chains at 793 and 794 flops.
     - scan shift simulation on the ECO layout; the ECO's chain report
