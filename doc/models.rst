Protocol models
===============

Two Murphi models check the protocols of the register file before their RTL
exists. The first follows the write-back register, the router, the bypass
and late nullification cycle by cycle. The second follows the register
stack engine (RSE) and the data cache as messages on the ``dc_`` link. Both
model the port behaviour given in *Interface of the integer register file*
and the structure given in *Implementation plan*, section "Pipeline". They
are run by the Rumur model checker, which turns a model into a C program
that searches every reachable state.

Running the models
------------------

Run ``make model`` from the top of the checkout. The target installs the
Debian package ``rumur`` when it is missing, writes each checker to
``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs it on two
threads with a limit of 300 s. It prints the cover counts and one result
line per model, and it fails when a model finds an error, leaves a cover
unreached, or does not finish in time. The full trace of a failure is in
``build/model/NAME.log``. You can set ``BUILD``, ``MODEL_THREADS``,
``MODEL_TIMEOUT`` and ``MODELS`` on the command line.

The target is not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - States
     - Rules fired
     - Time on two threads
     - Result
   * - Write-back pipeline
     - ``model/writeback.m``
     - 1,006,802
     - 2,891,175
     - 28 s
     - no error, every cover reached
   * - RSE and cache link
     - ``model/rse_link.m``
     - 4,839,918
     - 16,470,390
     - 61 s
     - no error, every cover reached

Write-back pipeline
-------------------

One clock cycle is one pass through five rules. The first samples
``rst_n`` and moves every register of the design and of the reference by
one edge. The other four present the read inputs and the three result
slots one at a time, so the search does not try every combination of
inputs in one rule. A result input carries its register, byte enables,
data, NaT bit and predicate.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Banks
     - 2
     - 4
   * - Entries per bank
     - 2
     - 32
   * - Byte lanes (one data bit each) and NaT
     - 2 and 1
     - 8 and 1
   * - Read ports
     - 2
     - 12
   * - Write slots
     - 3
     - 8
   * - Bank write ports
     - 2
     - 2
   * - ``WB_STAGES``
     - 1
     - 1 or 2

Three results for one bank is the smallest case that stalls, and two
entries per bank give a result for the same bank but another entry.

The design side holds R1 in the spine, R2 (index and bank enable) and R3
(read data and its index) in each bank, R4 in the spine, the write-back
register WB1 and the registered ``stall``. The reference side keeps the
register values after every result written so far, the accepted results
still waiting for the bank, and each accepted read by the number of issue
cycles it has seen.

What it checks
~~~~~~~~~~~~~~

* Every operand is presented exactly once, in the cycle after the third
  issue cycle after its read, and equals the reference value. That value
  contains every result accepted up to that issue cycle, byte by byte from
  the youngest slot that enables the byte, and NaT from the youngest slot.
* ``stall`` equals the reference in every cycle. It is high only in the two
  cycles after ``rst_n`` rises, in reset, and while the router holds more
  than two results for one bank. A router stall lasts one cycle.
* With ``rst_n`` high, ``stall`` is never high for more than two cycles in
  a row, so every accepted read leaves.
* WB1 is never loaded while it still holds a result.
* A result with ``wb_pred`` low is neither written nor forwarded.
* ``rst_n`` may fall in any cycle. Reads and held results are dropped, and
  the operands due in the first cycle of the reset are still presented.
* A read and a result presented in a stall cycle are ignored.

The covers show that the search reaches a router stall, a read held in R3
during a router stall, an operand taken from a result held in WB1, an
operand due in a stall cycle, and two results for one register in one
cycle.

Data
~~~~

Every data bit and NaT bit in the model is zero except those of one marked
write. A marked write carries ones in the bytes it enables and in NaT, and
a new mark is allowed only when no copy of an older one is left. The
pipeline moves and selects data but never looks at it. A read that returns
the wrong source therefore fails in the run where either the right source
or the wrong one is the marked write.

Only register 0 is read and takes every shape of write (enables 01, 10, 00
and 11, marked or not, and withdrawn). Register 1 shares its index in the
other bank and register 2 shares its bank at the other index. Both take
full writes of zero, and register 2 also takes withdrawn ones. The datapath
treats every register alike, so a fault that would show on another register
shows as the mirrored fault on register 0. Reads of register 1 with marked
writes to it were tried, and that search passed 16 million states without
finishing in five minutes.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The RSE and debug owners of the bank ports and their stalls.
* ``WB_STAGES`` = 2 and router stalls of two or three cycles, which need
  five or more write slots.
* Register 3, reads of registers other than register 0, and data wider
  than one bit per byte.
* Arrival times within the cycle, such as the late ``wb_pred``.
* Contents at power-on. The storage starts at zero.

Decisions
~~~~~~~~~

* Every pipeline register holds in a cycle that is not an issue cycle. R4
  drops its valid bit after the cycle in which it is presented, so an
  operand never appears twice.
* A held R3 takes the bank writes to its own entry. R3 therefore keeps its
  index next to its data, because R2 already holds the index of the next
  read.
* A result leaves WB1 when it is written and is bypassed from WB1 only
  while it is held. Results written during a stall reach a held read
  through the R3 merge.
* The bank writes of the cycle in which ``rst_n`` is first low still take
  place. Results still held after that edge are dropped.

The last point needs a sentence in the interface specification. Its
section "Resets" says that results in flight are dropped, but not which
results of a cycle with more than two results for one bank survive. With
the rule above, when ``rst_n`` falls in the cycle after an issue cycle that
brought three results for one bank, the first two (lowest slots) are
written and the third is lost.

RSE and cache link
------------------

Every rule is one step of the core, the RSE or the cache. Requests wait in
a two-deep channel that the cache takes in order, and read responses wait
in a second channel. The cache's memory holds slot words and NaT
collection words in the backing-store layout of the interface
specification.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - On-die slots
     - 4
     - 2048
   * - Room kept free, and slots kept on die
     - 2
     - 96
   * - Slots per NaT collection
     - 3
     - 63
   * - Largest spill or fill count
     - 2
     - 96
   * - Largest ``bsp``
     - 6
     - 64 bits, every slot below 63 x 2^55 at its own address
   * - Base addresses
     - 2 (in doublewords, overlapping)
     - any
   * - Data per slot
     - 1 bit and NaT
     - 64 bits and NaT

What it checks
~~~~~~~~~~~~~~

* Every filled slot returns the data and NaT bit spilled to it, whether it
  stayed on die or went to memory and back with its collection word.
* A read returns the last write to its address, which holds because the
  cache performs requests in order. A read of a word that no live slot
  owns is an error.
* A response is an error when no read is outstanding, when it answers
  another address, or when it was requested before a reset. At most one
  read is outstanding.
* A spill never overwrites a slot still on die.
* Every command finishes. A waiting command always has a step of the RSE
  or the cache to take, and it finishes within 11 such steps (10 fails).
* ``rst_n`` may fall at any step. It resets the RSE and drops both
  channels. Memory keeps its contents.

The covers show spills that wait for room, fills that wait for a refill, a
collection write, a collection read, reuse of an on-die position, a read
outstanding while a command waits, and a load base behind posted writes.

Memory words that no correct read can reach are cleared after every step,
so stale words do not multiply the states. A read of such a word is
reported.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Cycle timing, ``stall`` and ``rse_cmd_ready``, including the NaT
  bookkeeping after a command.
* The register file and bank ports. Spill data is chosen freely.
* The NaT macros and their word ring, which appear as one NaT bit per
  on-die position.
* Debug writes of ``RSE_BSP`` and ``base``, counts above the largest, bit
  63 of a collection word and the low address bits.
* With ``bsp`` at most 6, only collection 0 is ever complete in memory.
  Collection 1 is at most partly evicted.

Decisions
~~~~~~~~~

* The RSE does one thing at a time. A command runs only while no eviction
  or refill is in progress, and a command accepted during a refill waits
  for its response.
* With no command waiting, the RSE evicts while fewer than 2 slots are
  free and refills while fewer than 2 are on die and older ones are in
  memory. A waiting spill or fill evicts or refills only what it needs.
* The NaT bits of the slots in memory that share a collection with the
  oldest on-die slot stay on die until the collection is complete. Its
  word is written after its last slot, and read back into those bits
  before its last slot is refilled. Every refilled slot takes its NaT bit
  from them.
* Writes are posted. Neither an eviction nor a load base waits for them,
  and the order of the cache keeps a later read or a new base behind them.
* A spill or fill of 0 finishes at once.

Counterexamples
---------------

Neither model finds an error in the specification with the decisions
above. While the write-back model was written, it reported an operand
valid out of turn: its R1 was cleared in a stall cycle instead of held.
The model was corrected, and the specification was not affected.

Each check was also run against a copy of the model with one mechanism
removed or broken, to show that it fails. These copies are not kept. The
table gives the first failure of each run.

.. list-table::
   :header-rows: 1

   * - Change
     - First failure
     - States
   * - Held R3 does not take bank writes
     - operand differs from reference
     - 1,055,187
   * - No write-through into R3
     - operand differs from reference
     - 3,095,244
   * - No bypass from WB1
     - operand differs from reference
     - 348,781
   * - Input bypass ignores ``wb_pred``
     - operand differs from reference
     - 512,383
   * - WB1 ignores ``wb_pred``
     - stall differs from reference
     - 18,022
   * - Bank write port 0 wins over port 1
     - operand differs from reference
     - 1,399,876
   * - No router stall
     - stall differs from reference
     - 849
   * - Reads survive ``rst_n``
     - operand valid out of turn
     - 1,761,750
   * - R4 presented again in a stall cycle
     - operand valid out of turn
     - 1,026,074
   * - Cache keeps its response over ``rst_n``
     - response with no read outstanding
     - 52,796
   * - Cache keeps its requests over ``rst_n``
     - response with no read outstanding
     - 70,568
   * - Cache keeps its response, RSE takes it only with a read outstanding
     - response from before reset
     - 3,210,759
   * - No collection read before a refill
     - read of undefined NaT bits
     - 772,415
   * - No collection write
     - read of a word never written
     - 385,773
   * - Cache performs a read before an older write
     - read of a word never written
     - 13,061
   * - Eviction writes inverted data
     - filled slot differs from spilled
     - 80,528
   * - Refill loses the NaT bit
     - filled slot differs from spilled
     - 1,022,408
   * - Spill does not wait for room
     - spill overwrites a slot on die
     - 566
   * - A waiting spill does not evict
     - command stuck
     - 972
   * - Refill starts with a read outstanding
     - at most one read outstanding
     - 26,210

Two of these traces are short enough to serve as directed tests:

* Held R3. A read of r0 is accepted in an issue cycle that also brings a
  marked write of byte 1 of r0. Two issue cycles later, r2, r0 (byte 0
  only) and r2 arrive together, and the router stalls for one cycle. The
  stall cycle writes r2 and r0 while the read waits in R3. Without the
  merge, the operand keeps the old NaT bit of r0.
* Response from before ``rst_n``. Spill 1 and spill 2 leave three slots on
  die. Slot 0 is evicted, a fill of 1 leaves one slot on die, and the
  refill of slot 0 is answered but not taken. After ``rst_n`` the same
  sequence issues a new read of slot 0, and the RSE takes the old
  response.
