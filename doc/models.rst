Protocol models
---------------

We check the credit protocol between ports and banks and the bank's
check-and-book pipeline with two small Murphi models in ``model/``.
``make model`` translates each with Rumur (Debian package ``rumur``),
compiles the verifier with ``cc -O2 -mcx16``, runs it on four threads and
fails if a model finds an error, if a bad variant or a cover run passes, or
if a run takes more than five minutes. It runs outside CI and takes about 15
minutes, most of it compiling. Logs and error traces are placed in
``build/model``.

Both models advance one ``clk_core`` edge per rule. Every register of the
pipeline table and of the credit paths is a state variable, and a credit
pulse lives for exactly one cycle. The inputs are chosen freely in every
cycle: events offered at the ports, configuration accesses, the position
clear and, in the pipeline model, a core reset. The fields of an empty
register are undefined in the model, so that stale contents do not multiply
the states.

Ports and banks
~~~~~~~~~~~~~~~

``port_bank.m`` holds, for each port, the route register, the request credit
counter per bank, the response FIFO per bank, the round-robin merge of those
FIFOs with the port rejects and the ``rs_credit`` register. For each bank it
holds the boundary register and ingress queue per port, the ``cr_pop``
register, the round-robin arbiter, the issue, read data and result
registers, the verdict output queue, the response credit counter per port,
the bank verdict register and the configuration slot.

The model stops with an error on any message that its receiver does not
expect:

* a credit returned to a counter that is already full,
* a request arriving while the boundary register still waits for room in a
  full ingress queue,
* a verdict arriving at a full response FIFO, or overflowing the output
  queue,
* a verdict that no accepted event is waiting for.

Two more checks cover order and progress:

* One event, which may be any event of the run, is marked. When its verdict
  leaves the response FIFO, every older event of its port on its bank must
  already be answered and no younger one may be.
* In a cycle without new input, a weighted count of the events and credit
  pulses in flight must fall, and when it reaches zero every credit must be
  home and every accepted event answered. Every reachable state therefore
  drains, which rules out deadlock and lost or repeated verdicts.

.. list-table::
   :header-rows: 1

   * - Quantity
     - RTL
     - Model
   * - ports, banks
     - 8, 4
     - 2 and 1, or 1 and 2
   * - ``QUEUE_DEPTH``
     - 6
     - 2
   * - request credits per port and bank
     - ``QUEUE_DEPTH`` + 1
     - 3
   * - response FIFO entries and credits per port and bank
     - 3
     - 3
   * - verdict output queue entries
     - 4
     - 4
   * - events between issue and the output queue
     - 3
     - 3
   * - merge sources of one port
     - 5
     - 5, 2 or 3 (see below)

The full size of 2 ports by 2 banks did not finish. A first version of the
model passed 11.6 million states in five minutes with its queue still
growing. We run three smaller configurations instead, each at a size where
requests meet:

* ``2x1``: two ports contend for one bank's arbiter, output queue and
  verdict bus. The merge of port 0 has the bank's FIFO and four more
  sources that stand for the rest of a real port (three other banks and the
  port rejects). They request together in any cycle that the model chooses.
* ``2x1_config``: the same two ports, with configuration accesses on the
  bank and port rejects on port 0 instead of the four sources.
* ``1x2``: one port's route register, two credit counters and one merge
  serve two banks, with port rejects and configuration accesses on bank 0.

A check on a full queue is only worth something if the queue fills. Three
cover runs of the ``2x1`` configuration show that an ingress queue fills
with its boundary register waiting, that a response FIFO holds three
verdicts and that the output queue holds four. In the model the output
queue fills only when all five merge sources of one port are busy. With four
or fewer it holds at most three, which is why the ``2x1`` run stands in for
the rest of the port.

The model leaves out:

* the marked event on port 1, which only sends bank events,
* the port stages ahead of the route register. A port offers a bank event
  only when it holds a credit for that bank and may always offer nothing, so
  a port that waits for a credit is covered,
* tags, verdict contents and the core reset, which returns every register of
  the model to its reset state,
* throughput and starvation under endless traffic, which the testbench
  measures.

Bank pipeline
~~~~~~~~~~~~~

``bank_pipeline.m`` holds the issue register with the position and limit
SRAM reads latched at its edge, the read data register with the three
address matches registered as it loads, the result register (d1), the copies
d2 and d3, the 1R1W SRAM that returns the old word when a read and a write
meet on one address, the SRAM write at the edge after the result, the limit
SRAM written in its own issue slot, the record read and write of the
configuration path, the position clear and the core reset.

In each cycle the model issues a new order, a cancel or fill, a record read,
a record write, a limit write or nothing, or it starts a clear or takes a
core reset at that edge. This is any sequence of operations, more than the
arbiter and the bridge can produce. The data is tiny: two records with
values 0 to 2, one limit word of 0 to 2 for both and a quantity of one. A
new order books one unit if the record stays within the limit and below the
top value. A cancel or fill takes one unit back unless the record is zero.

* Every access that reads a record must see the reference record, which
  applies the operations in issue order, each when its result is registered.
* After every core reset the SRAM must equal the reference, so each event is
  booked in full or not at all.

The model leaves out the record fields and both sides of the check, the
20-bit carry and borrow, the reject counters, the verdict path, the split
into four macros and the 32-bit halves of a configuration access (a record
write here is the commit of word 1).

Results
~~~~~~~

A bad variant changes one constant of the model and must stop on the named
assertion. A cover run adds an invariant that a queue never fills and must
stop on it. The bad variants of the pipeline and the credits run on one
thread, which gives the shortest trace.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - States
     - Time (s)
     - Result
   * - ``port_bank_2x1``
     - none
     - 1,677,725
     - 77
     - no error
   * - ``port_bank_2x1_config``
     - configuration and port rejects
     - 2,295,203
     - 102
     - no error
   * - ``port_bank_1x2``
     - one port, two banks
     - 2,571,289
     - 68
     - no error
   * - ``port_bank_cover_ingress``
     - ingress queue never full
     - 430,062
     - 8
     - reached
   * - ``port_bank_cover_response``
     - response FIFO never full
     - 172,312
     - 3
     - reached
   * - ``port_bank_cover_output``
     - output queue never full
     - 1,494,020
     - 56
     - reached
   * - ``port_bank_extra_request_credit``
     - ``QUEUE_DEPTH`` + 2 request credits, on ``2x1_config``
     - 48,276
     - 2
     - request into a full ingress queue
   * - ``port_bank_extra_response_credit``
     - four response credits
     - 731,707
     - 62
     - verdict into a full response FIFO
   * - ``port_bank_no_output_reserve``
     - issue while the output queue has room
     - 1,809,320
     - 66
     - verdict output queue overflow
   * - ``bank_pipeline``
     - none
     - 1,137,870
     - 16
     - no error
   * - ``bank_pipeline_no_d3``
     - no forwarding from d3
     - 180,116
     - 3
     - stale record
   * - ``bank_pipeline_no_d2``
     - no forwarding from d2
     - 69,209
     - 1
     - stale record
   * - ``bank_pipeline_no_reset_write``
     - no SRAM write at the reset edge
     - 8,517
     - 1
     - record not fully booked at reset
   * - ``bank_pipeline_sweep_without_drain``
     - clear sweep starts without waiting for the pipeline
     - 17,065
     - 0
     - record not fully booked at reset

Times are wall-clock on four threads, or one for the shortest traces,
without the 30 to 60 s that each compile takes. A four-thread run that stops
on an error explores a number of states that varies from run to run.

Decisions
~~~~~~~~~

The specification left these open, and the models and the RTL take them as
follows:

* A request credit is spent when the route register loads, so ``rq_valid``
  is a register output. An event without a credit waits in the map data
  register.
* The arbiter issues a port's queue head, or its boundary register when the
  queue is empty. ``cr_pop`` is raised at the issue edge. The boundary
  register moves into the queue whenever the queue has room after that
  edge's pop.
* The verdict output queue is one in-order queue of four entries shared by
  all ports. A result goes straight to the bank verdict register when the
  queue is empty and a credit is free. The arbiter issues an event only while
  the queue count plus the events in the issue, read data and result
  registers is below four. With three entries a single stream would run at
  three events in four cycles.
* A response FIFO never takes a verdict while full, even in a cycle in
  which it pops. Three credits make this hold.
* A configuration access takes the issue slot ahead of the ports, is not
  counted by the output queue rule and has at most one access in flight per
  bank.
* Every record access, rejected events and record reads included, is a
  forwarding source. Only accepted events and record writes write the SRAM,
  because a rejected event or a read leaves the record unchanged.
* A record write takes its record from the configuration path and forwards
  nothing older.
* A limit write uses the limit SRAM's one access at its issue edge, so the
  next event reads the new word and limits need no forwarding.
* The clear sweep writes zero straight into the SRAM, one address a cycle,
  and starts only when no access is queued or in the pipeline, because the
  sweep and the result register share the write port. Nothing issues during
  the sweep, so the forwarding copies are empty before the next access reads
  a record.

Findings and tests
~~~~~~~~~~~~~~~~~~

The models found no error in the protocol as specified. They show that each
rule is needed: one request credit more, a fourth response credit, an issue
rule that ignores the events in flight, a missing d2 or d3, an SRAM write
gated by the reset and a sweep that does not wait for the pipeline each give
an error. Each trace and each cover run becomes a testbench case. Cycles
count from the first event taken. A port's merge is held busy by verdicts
waiting in its other bank FIFOs and by a port reject, which the testbench
arranges by crowding those banks with other ports. The request-side cases run
at ``QUEUE_DEPTH`` 2.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus at the top-level ports
     - Expected
   * - Forwarding distance (d2 and d3 variants)
     - Port 0 maps instrument I to an underlying with multiplier 1 and a long
       limit of 1 for account 0, with the record zeroed. It offers a new buy
       of 100 contracts at cycle 0 and a second one on the same record at
       cycle k, for k = 1, 2, 3 and 4, with no other traffic.
     - The first is accepted. The second is rejected with reason 1 (long
       limit), because 200 is above 128.
   * - Booking at a core reset (reset variant)
     - One new buy of 100 at cycle 0 and no other traffic. ``rst_core_n`` falls
       so that the logic enters reset at edge r, for every r from 5 to 11.
       After the reset both words of the record are read.
     - Open buy is 100 when r is 8 or later and 0 before. No verdict appears
       when r is 10 or less.
   * - Sweep after drain (sweep variant)
     - Events on one record in the cycles just before the clear command
       takes effect, and a core reset at each edge from the command to the
       end of the sweep in separate runs.
     - The record reads zero or its value after the last event, never the
       value before that event.
   * - Full ingress queue (request credit variant)
     - On one bank, port 0 offers events at cycles 0 and 3 and port 1 at
       cycles 0 to 4. A limit write to that bank takes the issue slot at
       edge 7. The AXI start is swept over a window because the bridge
       latency sets that edge.
     - All seven verdicts, each port's in order. Port 1 holds its fourth
       event until a credit returns.
   * - Full response FIFO (response credit variant)
     - Port 0 offers four events to bank b at cycles 0 to 3, and its merge is
       held busy at edges 9, 10 and 11 as their verdicts arrive.
     - All verdicts, bank b's in order. The FIFO holds three and bank b
       keeps the fourth verdict in its output queue.
   * - Full output queue (output queue variant and cover run)
     - Port 0 offers eight events to bank b at cycles 0 to 7, and its merge
       is held busy for four edges in a row from edge 11.
     - All verdicts, bank b's in order. Bank b stops issuing while its output
       queue and pipeline hold four events, and the queue holds four.
