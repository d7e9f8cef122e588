Verification
============

The cluster is verified at its ports by one self-checking testbench,
``pec_tb``, against an instruction-level reference model. Both are written
from the interface specification, without reference to the RTL. The bench
drives the four streams and the AHB-Lite slave, checks every output in every
cycle in which the specification defines it, and compares each egress header
and each lookup key with the files that the model produced. Each run starts
from power-up with both resets at their minimum length, so no state from before
the reset is trusted and the same runs serve the netlists from random starts.

Testbench
---------

``tb/pec_tb.sv`` holds the clocks, the agents and the scoreboard, and
``tb/pec_tb_tests.svh`` the runs. ``clk`` takes its period from
``+period_ns``, and ``hclk`` runs at 20 ns with its edges offset from the
``clk`` grid unless a run changes it.

.. list-table:: Agents
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - Behaviour and checks
   * - Ingress source
     - Sends queued headers with a random gap rate and holds each beat until
       ``ing_ready`` takes it. Between beats it drives random data and
       ``ing_last``. A core reset aborts the header in progress, which is then
       counted as lost.
   * - Egress sink
     - Drives ``egr_ready`` with a set probability or holds it low. Checks
       that a beat not yet accepted holds ``egr_valid``, ``egr_data`` and
       ``egr_last``, and that no header runs past 16 beats. A core reset drops
       the partial header.
   * - Lookup responder
     - Drives ``lkq_ready`` with a set probability or holds it low. Checks the
       hold rule on ``lkq_*``, that no tag names engine 3 and that no tag sends
       twice before its response. Answers each request after a latency drawn
       from a set range, in order or in random order, at most one response a
       cycle. Responses of one engine can be held back, and stray responses
       injected. A core reset drops every outstanding lookup.
   * - AHB master
     - Runs lists of transfers with AHB-Lite pipelining on ``hclk``, including
       IDLE and BUSY cycles and transfers to another slave with its own wait
       states, for which the bench drives ``ahb_ready`` low. ``hresetn``
       abandons the list, since the master shares it.
   * - AHB monitor
     - Outside a data phase of the cluster, ``ahb_readyout`` must be 1 and
       ``ahb_resp`` 0, also while ``hresetn`` is low. An ERROR must have its
       first cycle with ``ahb_readyout`` low and its second with it high. A
       data phase may last at most 16 wait states.
   * - Reset monitor
     - ``ing_ready``, ``egr_valid`` and ``lkq_valid`` must be 0 while
       ``rst_n`` is low and at the first two ``clk`` edges after it rises.
       Both scan outputs must be 0 at every edge.

The scoreboard identifies an egress header by its sequence tag, the upper
word of its last stored beat, which no test program changes. The tag holds
0xA5 in bits 31:24, the case number in bits 23:16 and the header's index in
bits 15:0. A header must leave egress exactly once, after ingress took its
last beat and after all its lookups, with the length and every beat that the
model gives. A header cut by a core reset must never leave. Lookup keys are
matched, as a multiset, against the expected keys of the headers inside the
cluster.

Lookup result function
~~~~~~~~~~~~~~~~~~~~~~

The responder and the model answer a key ``k`` with

``result = rol32(k[31:0], 5) ^ rol32(k[63:32], 11) ^ k[63:32] ^ 0x3C5AA5C3``

where ``rol32`` rotates a 32-bit word left.

Reference model and test programs
---------------------------------

``model/pec_model.py`` executes RV32I and Zbb for each of the 24 threads, with
the 12-bit wrapping PC, the halting rules, the header memory with its slots and
the engine I/O window. Timing is not modelled. Threads run one instruction at a
time in tag order, each lookup is answered at once, and egress reads a slot as
soon as it is queued. Every program is written so that a header's output
depends only on the header and its lookup results, which makes the expected
output independent of the interleaving. The model stops with an error when a
program reads an undefined register or header byte, touches a slot that its
thread does not own, or sends a lookup without a header. ``model/pec_asm.py``
assembles the programs, and ``model/test_model.py`` tests both against
encodings from an independent assembler and against the halting rules.

.. list-table:: Test programs in ``tests/cases``
   :header-rows: 1
   :widths: 15 85

   * - Program
     - Work
   * - ``workload.s``
     - IPv4 forwarding over a 64-byte Ethernet frame in 8 beats: route key from
       the destination address (``rev8``), TTL decrement held at zero
       (``maxu``), incremental checksum update, next-hop and source MAC
       addresses, and the lookup result and descriptor written into the
       header. The loop is exactly 64 instructions with 16 header-memory loads
       and stores, the specification's limit. Headers shorter than 8 beats are
       forwarded unchanged.
   * - ``isa.s``
     - 16-beat headers whose first byte selects a group of RV32I or Zbb
       instructions and whose words 1 to 3 carry the operands, edge values
       among them. Results are stored into the header. Groups cover
       arithmetic, Zbb, byte and halfword loads and stores, branches with
       link values and ``AUIPC``, ``x0``, ``FENCE``, lookups, shifts and
       ``HDR_FREE``. Every header returns to the loop through the last two
       words of the microcode, so the sequential PC wraps from 0xFFC to
       0x000, and the branch group wraps below 0x000 and back. Threads 5 to 7
       of every engine halt on nine I/O and encoding errors, among them
       R-type encodings next to legal ones (``REMU`` beside ``AND``).
   * - ``halt.s``
     - Threads 0 to 23, except 7 and 15, halt on their own error case:
       ``ECALL``, ``EBREAK``, two CSR forms, three illegal encodings,
       misaligned word and halfword loads and stores, the three jump and
       branch forms with target bit 1 set, accesses outside the map,
       wrong-direction I/O and sub-word I/O. Threads 7 and 15 invert word 0
       of each header, so a lost or extra pop shows at egress.
   * - ``probe.s``
     - Each thread sends a lookup with key ``{previous result, tag}``, reads
       the result and sends again, three instructions a loop.

``tests/cases/make_cases.py`` assembles the programs, makes the headers, runs
the model, checks the workload's 64 instructions and 16 header accesses for
every 8-beat header, and writes the files below. Each file says on its first
line that it is generated. Lines are 64-bit hexadecimal words for
``$readmemh``, and a list ends with an all-ones word.

.. list-table:: Case files
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``NAME_ucode.hex``
     - ``{byte address, instruction}`` for each word of the program
   * - ``NAME_in.hex``
     - per header, ``{0x4844, beats, index}`` and then its beats
   * - ``NAME_out.hex``
     - the same for the expected egress, with 0 beats for a freed header
   * - ``NAME_key.hex``
     - per lookup, ``{0x4844, 0, index}`` and then the key
   * - ``NAME_meta.hex``
     - headers, ``HALTED`` bits, truncated headers, keys, freed headers,
       sent headers, case number

Runs
----

The release 1.0 bench has the first eleven runs below. Release 1.1 patches it
(``eco/reload.patch``, applied to ``build/eco/src``) to the new microcode
rule, changes the identifier it expects to 0x50450113 and adds
``test=reload``, which alone changes the ``hclk`` phase and runs it faster
than 50 MHz. The bench forms that identifier from its engine count
(``eco/engine_count.patch``, applied after it).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``test=workload``
     - 200 eight-beat headers back to back, a 40-cycle responder in order and
       an egress that is always ready. Every header and key against the model,
       the header period (below), then ``FREE_SLOTS`` 32, ``HDR_IN``,
       ``HDR_OUT`` and ``LK_SENT`` 200, ``HDR_TRUNC``, ``LK_DROPPED``,
       ``HALTED`` and ``PARKED`` 0, ``CTRL``, ``STATUS`` and ``ID``. This
       run also gives the activity for power.
   * - ``test=reset_core``
     - ``rst_n`` alone at a cycle with a header half received, one half sent,
       lookups outstanding and a register read waiting on the core. The read
       must complete, transfers started during the reset must get ERROR, a
       ``CTRL`` write in the first ``hclk`` cycle after the
       reset must get ERROR and leave ``CTRL`` at 0, the ingress source offers
       a beat in the first cycle, and ``lkr_valid`` held high over the first
       two ``clk`` edges must not count in ``LK_DROPPED``. The microcode is
       reloaded, and every header sent after the reset must leave exactly
       once while none cut by it may.
   * - ``test=reset_fab``
     - ``hresetn`` alone, four times, each while a transfer waits on the core
       (register read, ``CTRL`` write, microcode read and a refused microcode
       write). The master abandons the transfer. A ``CTRL`` write in the first
       cycle after ``hresetn`` rises must complete OKAY with its effect, seen
       in ``CTRL`` and ``STATUS``. Traffic continues and no header is lost.
   * - ``test=reset_min``
     - ``rst_n``, ``hresetn`` and both at 60 ns, started at 24 offsets 5 ns
       apart from the address phase of a microcode write, an ``ID`` read, a
       ``CTRL`` write or a microcode read. The transfer must end without a
       hang, an OKAY read must carry the right data, and after ``hresetn``
       alone a written word must hold the old or the new value, the new one
       after OKAY. A write in the first cycle after the reset must get ERROR
       after ``rst_n`` alone and OKAY after ``hresetn`` alone. Registers
       read their reset values after a core reset. The ``CTRL`` write that
       meets a core reset writes 1, so a bridge that replayed it after the
       reset would leave engine 0 enabled. A second sweep starts a core reset
       at 96 offsets 2.5 ns apart over a ``CTRL`` write of 1, and ``CTRL``
       must read 0 after each. Last, ``hresetn`` ends while ``rst_n`` stays
       low, and a write in its first cycle must get ERROR.
   * - ``test=ahb``
     - Reset values of all registers read back to back, ERROR for byte,
       halfword, doubleword and wider sizes, misaligned addresses, addresses
       past 0x1028 and every read-only register, with no effect. IDLE, BUSY
       and another slave's wait states. ``CTRL`` keeps only bits 2:0, and a
       write without an enable bit does not lock. Microcode writes and reads
       back to back. Six transfers at a 20 MHz ``hclk``, each different from
       the one before, where the core takes a transfer in before the next
       ``hclk`` edge after its request. Writes refused while running, reads
       allowed while running. In release 1.1, ``STATUS`` reads 0 at the first
       read after the disable, a write then is accepted and read back, and
       after a new enable a write is refused with the word kept (release 1.0
       refused both writes). After a core reset the microcode unlocks, and
       the reloaded workload runs alone.
   * - ``test=queues``
     - 32 headers fill the ready queue with the engines off, and a 33rd must
       not get a beat in. Six stray responses with no thread parked. With
       ``lkq_ready`` low, four threads park and the request waits unchanged.
       With egress stalled, every slot is owned or sending. Then every header
       length from 1 to 31 beats, with the truncated ones counted in
       ``HDR_TRUNC``, and three second responses to woken threads.
   * - ``test=poll``
     - All 24 threads poll an empty ready queue for 800 cycles, then a burst of
       64 headers is processed once each.
   * - ``test=disable``
     - Engine 0 is disabled while its responses are held back. ``STATUS``
       must show its clock stopped and ``PARKED`` its outstanding tags. The
       responses then wake the threads of the stopped engine, ``PARKED``
       clears, and after re-enable every header leaves exactly once.
   * - ``test=latency``
     - ``probe.s`` on one engine at a time, with response latencies from 36
       to 47 cycles and ``lkq_ready`` always high. Every request after a
       response must appear at the cycle given below, and with responses
       held all eight threads show in ``PARKED``.
   * - ``test=isa``
     - ``isa.s`` with 32 headers queued before the engines start, then
       ``halt.s`` after a core reset. Egress against the model, ``HALTED``
       against the expected bits (0xE0E0E0, then 0xFF7F7F), and no lookup or
       park from a halting instruction.
   * - ``test=stress``
     - All 240 workload headers in random order with random gaps,
       back-pressure, stretches of ``lkq_ready`` and ``egr_ready`` low,
       latencies of 1 to 100 cycles out of order, stray responses for engine
       3, and ``HDR_OUT`` read during traffic, which must never fall or run
       ahead of egress.
   * - ``test=reload``
     - Release 1.1 only. A reload in mid-traffic: 120 workload headers, held
       responses until at least four lookups are outstanding with a header
       half received and one half sent, then disable, ``STATUS`` polled with
       bit 8 checked against bits 2:0 at every read, the workload image
       written again with the instruction after ``LK_SEND`` jumping to a
       path that marks word 56 of the header, and every word read back.
       ``PARKED`` must equal the outstanding tags, responses wake threads of
       stopped engines, and after the enable every header leaves exactly
       once, marked if its thread was parked across the reload or ingress
       took it after the stop. Then microcode writes right after the last
       disable at six ``hclk`` phases with 0 to 3 idle cycles (all OKAY),
       twelve at a 200 MHz ``hclk`` with 0 to 5 idle cycles (OKAY at the
       clock phases that this run uses), with one engine still running (ERROR,
       word kept), writes just before and after an enable (OKAY, then
       ERROR), seen in the keys of a beacon program, and the first write
       after ``hresetn``, ``rst_n`` and both at 60 ns.

Throughput
~~~~~~~~~~

The workload run records the ``clk`` edge at which each header's last beat
is accepted at egress. The header period is the interval between the 49th
and the 185th header, in the order they leave, divided by 136. This leaves
out the start, while the threads take their first headers, and the drain. The
run prints it as ``FIGURE cycles_per_header``, which sign-off holds to at
most 24. The bench does not fail on the figure itself.

Lookup latencies
~~~~~~~~~~~~~~~~

At the ports only the sum of the two latencies of the interface
specification, section Lookup, can be seen. A request that shows at edge
``q`` was sent by a thread whose slot is at ``q - 5``. A response at edge
``r`` lets it issue at the first slot ``T`` with ``T >= r + 2`` and
``T = q - 5`` modulo 8. ``probe.s`` then sends again 16 cycles later, so the
next request must show at exactly ``T + 21``. Latencies over all eight
residues of ``r - q`` make one cycle more or less on either side fail.

Readings of the specification
-----------------------------

Where the interface specification leaves room, the bench takes these readings:

- The I/O window is the seven registers from 0x1000 to 0x1018. The bench
  uses only addresses that are outside it on any reading (0x2000, 0x10000,
  0xFFFFFFFC).
- The request queue holds four lookups, including the one shown on
  ``lkq_*``, so exactly four threads park while ``lkq_ready`` is low.
- ``JALR`` clears bit 0 of its target before the bit 1 check, as in RV32I.
- A transfer in flight when ``rst_n`` falls completes while the core is still
  in reset.
- After both resets end together, the first transfer may complete OKAY or
  ERROR, and after OKAY its write must have taken effect.
- The specification gives six to ten wait states for a transfer to the core,
  and two more in the first cycles after ``hresetn``. The bench allows 16, so
  that it catches a hang without judging the exact count.

Four-state reset check
----------------------

``tb/pec_xcheck_tb.sv`` applies both resets from an unknown start in the
four-state simulator, then reads ``ID`` and writes and reads ``CTRL``. At
every ``clk`` and ``hclk`` edge after the resets it fails if ``ing_ready``,
``egr_valid``, ``egr_last``, ``lkq_valid``, ``ahb_readyout``, ``ahb_resp`` or
a scan output is unknown. With ``+noreset`` the resets never act and the
check must fail.

Two-engine build
----------------

The sign-off bench holds the design once, with its default of three engines.
``tests/engines2/pec_engines2_tb.sv`` holds ``pec_cluster`` with
``N_ENGINES`` = 2, applies both resets together for 60 ns, waits four cycles
of each clock and reads ``ID``, which must complete OKAY with 0x50450112.
``make two-engine-id`` runs it on the current sources, and
``make test-two-engine-id`` runs it on release 1.1's sources, where it must
fail with 0x50450113.

Running
-------

The simulator recipes are in ``tools/sim.mk`` (see ``tools/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``make cases``
     - assembles the programs, runs the model and writes ``tests/cases/*.hex``
   * - ``make cases-check``
     - fails when the committed case files differ from a fresh run
   * - ``make model-test``
     - unit tests of the assembler, the model and the case checks
   * - ``make sim-bench``
     - every run of ``design.json`` in the four-state simulator
   * - ``make sim-run RUN=+test=isa``
     - one run
   * - ``make sim-bench-verilated``
     - every run in the build that sign-off uses, from a random start
       (``SIM_SEED``)
   * - ``make xcheck``
     - the four-state reset check
   * - ``make two-engine-id``
     - the two-engine build's ``ID`` on the current sources

Sign-off runs the bench with ``signoff run signoff/pec_cluster.toml --only
design,bench``, and coverage, mutants and the netlist runs in its function
group.

Not checked
-----------

- Egress order. Threads finish in any order, and the ports do not show which
  thread took which header, so the ready queue's arrival order is not checked.
- ``egr_data``, ``lkq_tag``, ``lkq_key`` and ``ahb_rdata`` outside a valid
  beat, request or OKAY read, where the specification leaves them open.
- The S4 to ``lkq_valid`` and ``lkr_valid`` to issue latencies one by one,
  only their sum.
- Bank and fetch conflicts and their replays, except through throughput and
  through the results of the programs.
- The two-engine build beyond its ``ID`` register. It is neither
  synthesized nor laid out.
- Scan shift, which has its own simulation.
