Interface of the integer register file
======================================

The register file ``grf`` holds 128 entries of 64 data bits and a NaT bit
for one core. The core reads twelve operands and writes eight results in
every cycle. Register ``n`` is stored in bank ``n mod 4`` at index
``n div 4``, and the four banks are identical instances of ``grf_bank``.
The top also contains the write router, the bypass with late
nullification, the register stack engine (RSE) with its link to the data
cache, and an AHB-Lite slave for debug access.

Register numbers at the ports are physical numbers 0 to 127. Every entry
is ordinary storage, so register 0 can be written and read like any other.

This page gives what you see at the ports. It is written so that a
testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz. Every port except the AHB-Lite group is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``hclk``
     - in
     - Fabric clock for the AHB-Lite slave, 400 MHz, asynchronous to
       ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, synchronous to ``hclk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - Scan chains. Chains 0 to 7 are clocked by ``clk``, chain 8 by
       ``hclk``. Every chain inverts, because the scan flops have only an
       inverted output.

Issue cycles
------------

A cycle in which ``stall`` is low and ``rst_n`` is high is an *issue
cycle*. Reads, results and RSE commands are accepted only in issue cycles.
In every other cycle the core must hold what it presents, and the block
ignores it. ``stall`` is the output of a register, so you know at the start
of a cycle whether it is an issue cycle, except that ``rst_n`` low also
makes it a non-issue cycle.

The read pipeline and the write-back register advance only in issue
cycles. The rules below therefore count issue cycles, not clock cycles.
Where no stall occurs the two are the same.

Reads
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rd_valid``
     - in
     - 12
     - Bit ``i`` requests a read on port ``i``.
   * - ``rd_num``
     - in
     - 12 x 7
     - Register number of port ``i`` in bits ``7i+6`` to ``7i``.
   * - ``op_valid``
     - out
     - 12
     - Bit ``i`` is high for exactly one cycle for each accepted read on
       port ``i``.
   * - ``op_data``
     - out
     - 12 x 64
     - Operand of port ``i`` in bits ``64i+63`` to ``64i``.
   * - ``op_nat``
     - out
     - 12
     - NaT bit of the operand of port ``i``.

A read on port ``i`` is accepted in issue cycle ``k`` when
``rd_valid[i]`` is high. Its operand is presented with ``op_valid[i]`` high
in the clock cycle that follows the third issue cycle after ``k``. With no
stall this is cycle ``k+4``. Each stall cycle between ``k`` and that third
issue cycle adds one cycle of latency. The operand is presented whether or
not ``stall`` is high in that cycle, and you must take it then.
``op_data`` and ``op_nat`` are undefined in a cycle in which ``op_valid``
is low.

Any number of ports may read the same register in one cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``wb_valid``
     - in
     - 8
     - Bit ``j`` presents a result in write slot ``j``.
   * - ``wb_num``
     - in
     - 8 x 7
     - Destination register of slot ``j`` in bits ``7j+6`` to ``7j``.
   * - ``wb_be``
     - in
     - 8 x 8
     - Byte enables of slot ``j`` in bits ``8j+7`` to ``8j``. Bit ``b``
       enables data bits ``8b+7`` to ``8b``.
   * - ``wb_data``
     - in
     - 8 x 64
     - Result data of slot ``j`` in bits ``64j+63`` to ``64j``.
   * - ``wb_nat``
     - in
     - 8
     - NaT bit of slot ``j``.
   * - ``wb_pred``
     - in
     - 8
     - Predicate of slot ``j``. It arrives late in the cycle (445 ps after
       the edge) and must be valid in the same cycle as ``wb_valid``.

A result in slot ``j`` is accepted in issue cycle ``w`` when
``wb_valid[j]`` and ``wb_pred[j]`` are both high. A result whose predicate
is low is withdrawn: it writes nothing and is forwarded to no read. The
block applies an accepted result as follows:

* Each byte whose enable is set is replaced by the result's byte. The other
  bytes keep their value.
* NaT is replaced by ``wb_nat``, even when no byte enable is set.

Several slots may name the same register in one cycle. A higher slot is
younger. For each byte, the youngest slot with that byte enable set
supplies the byte, and the youngest slot of all supplies NaT.

Ordering rule
-------------

A read accepted in issue cycle ``k`` returns the register's value after
everything that took effect up to the end of issue cycle ``k+3``, and
nothing later. That is:

* every result accepted in an issue cycle up to and including ``k+3``, in
  the order of their issue cycles and, within one cycle, of their slots;
* every RSE fill and debug write taken in an issue cycle up to and
  including ``k+2``. A command or debug access taken in issue cycle ``c``
  takes effect after the results of issue cycle ``c`` and before those of
  the next issue cycle.

With no stall, a result accepted in cycle ``w`` is seen by reads accepted
in cycle ``w-3`` and later, so a dependent read can be issued three cycles
before its producer's result arrives. A stall delays both the results and
the reads in flight by the same number of cycles, so this holds across
stalls too.

The table shows how a read accepted in cycle ``t`` of a stall-free stretch
sees a result accepted in cycle ``w``.

.. list-table::
   :header-rows: 1

   * - Result cycle ``w``
     - Seen by the read
   * - ``w <= t+3``
     - yes
   * - ``w >= t+4``
     - no

Write router and stall
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``stall``
     - out
     - High in every cycle that is not an issue cycle because of the
       block. Registered.

Each bank accepts two writes per cycle. Accepted results are written to
their banks ``WB_STAGES`` cycles after they are accepted, two per bank,
lowest slots first. ``WB_STAGES`` is a parameter of ``grf``, 1 or 2. When
an issue cycle ``w`` brings more than two results for one bank, the rest
are held and ``stall`` is high until they are written: three or four
results for one bank cost one stall cycle, five or six two, and seven or
eight three. With ``WB_STAGES`` = 1 these stall cycles start in ``w+1``.
With ``WB_STAGES`` = 2 they start after the next issue cycle, so three
results for one bank leave ``stall`` low in ``w+1`` and high in ``w+2``.
Results for different banks never stall. Withdrawn results do not count.

``stall`` is also high:

* in every cycle whose start follows an edge at which ``rst_n`` was low,
  and in the first cycle after ``rst_n`` is sampled high again (see Resets);
* from the cycle after an RSE command is accepted until the RSE has
  finished with the bank ports;
* from the cycle after the core side takes a debug access until it has
  finished with the bank ports.

The RSE and the debug slave never use the bank ports at the same time. Once
a debug access reaches the core side, ``rse_cmd_ready`` is low from the
next cycle until the access is done. The access therefore waits only for
the RSE command that is running, or that is taken in the cycle in which the
access arrives, and no new background move starts on the cache link
meanwhile. An access to RSE state also waits for the cache transfers
already in flight. When that command waits neither for the link nor for
held results, a register access is taken at most 27 cycles after it
arrives (behind a spill of 96 taken in that cycle).

Register stack engine
---------------------

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rse_cmd_valid``
     - in
     - 1
     - A command is presented.
   * - ``rse_cmd_op``
     - in
     - 2
     - 0 spill, 1 fill, 2 load base, 3 reserved (treated as load base).
   * - ``rse_cmd_count``
     - in
     - 7
     - Number of registers for spill and fill, 1 to 96.
   * - ``rse_cmd_addr``
     - in
     - 64
     - Backing-store base address for load base. Bits 2 to 0 are ignored.
   * - ``rse_cmd_ready``
     - out
     - 1
     - The RSE can take a command. Low in reset, while ``stall`` is high,
       while the RSE is busy, while a debug access waits or runs on the
       core side, and while slots move over the cache link. A presented
       command starts no new move and waits only for the transfers in
       flight.

A command is accepted in a cycle in which ``rse_cmd_valid``,
``rse_cmd_ready`` and ``rst_n`` are all high. ``rse_cmd_ready`` is
registered, and it is high only in cycles in which ``stall`` is low, so such
a cycle is always an issue cycle.

The RSE keeps three values. The backing-store pointer ``bsp``, 64 bits
wide, is the number of the next free slot. The on-die count ``ondie`` is
the number of slots, just below ``bsp``, that are held in the block. The
base address ``base`` is the byte address of slot 0 in memory. All three
are zero after reset.

* Spill ``N`` stores registers into slots ``bsp`` to ``bsp+N-1`` and adds
  ``N`` to ``bsp``. Slot ``s`` takes register ``32 + (s mod 96)`` with its
  NaT bit.
* Fill ``N`` loads slots ``bsp-1`` down to ``bsp-N`` back into registers
  ``32 + (s mod 96)``, data and NaT, and subtracts ``N`` from ``bsp``. When
  ``N`` is larger than ``bsp``, only ``bsp`` slots are filled.
* Load base sets ``base`` to ``rse_cmd_addr`` with its low three bits
  cleared, and sets ``bsp`` and ``ondie`` to zero. Slots held before are
  discarded.

A count of 0 or above 96 is treated as its value modulo 128 clipped to 96,
and a count of 0 moves nothing.

Spill and fill read and write registers as the ordering rule says: they see
every result accepted up to their own issue cycle, and the registers that a
fill writes are seen by reads accepted from two issue cycles before the
fill onwards.

Timing
~~~~~~

The RSE moves four registers per cycle. A spill of ``N`` registers taken in
cycle ``c`` holds ``stall`` high from ``c+1`` for ``ceil(N/4)`` cycles,
so a 96-register spill stalls the core for 24 cycles. A fill holds
``stall`` for ``ceil(N/4) + 1`` cycles. Here ``N`` is the number of
registers moved. A fill of more than ``bsp`` registers stalls for the
``bsp`` slots that it fills, and a command that moves nothing (a count of
0, or a fill with ``bsp`` at zero) does not stall. Load base takes effect
in its own cycle and raises no stall.

A spill or fill adds one stall cycle for each cycle in which results
accepted before the command are still being written (for example after
three or more results for one bank in cycle ``c``). With ``WB_STAGES`` = 2,
a spill or fill taken in an issue cycle that also accepts results stalls
one cycle longer than with ``WB_STAGES`` = 1. A spill of 8 with one result
then stalls for 3 cycles instead of 2, and a fill of 8 with eight results
for one bank for 7 instead of 6.

The block holds up to 2048 slots on die. When a spill would leave fewer
than 96 free slots, or when fewer than 96 slots are on die while older
slots are in memory, the RSE moves the oldest slots to memory, or the
newest slots from memory, over the cache link while no command is running.
A spill that finds fewer than ``N`` free slots, or a fill that finds fewer
than ``N`` slots on die while more are in memory, first waits for the link
with ``stall`` high. Each transfer takes at least one cycle, so frames
spilled back to back run at the rate of the link once the on-die store is
full. With a cache that takes a request in every cycle, that rate is 128.5
cycles on average for each 96-register frame (127 plus its one or two NaT
collection writes). The spill-store SRAMs are single-ported, so an
eviction does not overlap a spill.

``rse_cmd_ready`` stays low after a command until its NaT bookkeeping is
done, which is at most three cycles after ``stall`` falls.

Backing store in memory
~~~~~~~~~~~~~~~~~~~~~~~

Memory holds the slots in the architecture's backing-store layout. Every
64th doubleword is a NaT collection that holds the NaT bits of the 63
slots before it.

.. list-table::
   :header-rows: 1

   * - Item
     - Byte address
   * - Slot ``s``
     - ``base + 8 * (s + s div 63)``
   * - NaT collection ``c`` (slots ``63c`` to ``63c+62``)
     - ``base + 8 * (64c + 63)``

Bit ``i`` of collection ``c`` is the NaT bit of slot ``63c+i``. Bit 63 is
written as zero.

Byte addresses are taken modulo 2^64, so every slot below 63 x 2^55, just
under 2^61, has an address of its own. At the spill rate given under
Timing, ``bsp`` would need over a century at 900 MHz to get there.

The RSE writes a collection to memory right after the last slot of that
collection, and reads it back before the first slot of that collection
that it reads back.

After a write of ``RSE_BSP`` to a value that is not a multiple of 63, the
NaT bits of the slots of that collection below ``bsp`` are taken from the
collection in memory, which you must have written before. The RSE reads
that collection once, before it reads back the first of those slots or
before it writes the collection, and keeps the bits from ``bsp`` up that it
has spilled since.

Cache link
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dc_req_valid``
     - out
     - 1
     - A request is presented.
   * - ``dc_req_ready``
     - in
     - 1
     - The cache takes the request.
   * - ``dc_req_write``
     - out
     - 1
     - 1 write, 0 read.
   * - ``dc_req_addr``
     - out
     - 64
     - Byte address of the doubleword, a multiple of 8.
   * - ``dc_req_wdata``
     - out
     - 64
     - Write data.
   * - ``dc_rsp_valid``
     - in
     - 1
     - A read response is presented.
   * - ``dc_rsp_ready``
     - out
     - 1
     - The RSE takes the response.
   * - ``dc_rsp_rdata``
     - in
     - 64
     - Read data.

A transfer takes place on a rising edge at which valid, ready and
``rst_n`` are all high. While ``dc_req_valid`` is high and ``dc_req_ready`` low, the request
does not change. Writes get no response. Each read gets exactly one
response. The RSE has at most one read outstanding, and ``dc_rsp_ready``
is high exactly while it is. The cache must perform requests in order, so
a read returns the data of the last write to its address.

Both ends of the link are reset by ``rst_n``. In reset ``dc_req_valid``
and ``dc_rsp_ready`` are low. The cache side must drop any request or
response that it holds when ``rst_n`` is low, because the RSE forgets an
outstanding read in reset. A response that arrives while ``dc_rsp_ready``
is low is never taken.

Debug slave
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``
     - in
     - 1, 2, 1, 3, 32
     - Address phase.
   * - ``hburst``, ``hprot``, ``hmastlock``
     - in
     - 3, 4, 1
     - Accepted and ignored.
   * - ``hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``hready``
     - in
     - 1
     - The previous transfer on the bus has ended.
   * - ``hrdata``
     - out
     - 32
     - Read data.
   * - ``hreadyout``
     - out
     - 1
     - The slave ends the data phase.
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR.

The slave follows AHB-Lite. A transfer is taken when ``hsel`` and
``hready`` are high and ``htrans`` is NONSEQ or SEQ. IDLE and BUSY get a
zero-wait OKAY. ``hsize`` of byte, halfword and word is accepted, and
larger sizes end with ERROR. Narrow reads return the whole word.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x000 + 8n``
     - ``REG_LO[n]``
     - read, write
     - Bits 31 to 0 of register ``n`` (0 to 127).
   * - ``0x004 + 8n``
     - ``REG_HI[n]``
     - read, write
     - Bits 63 to 32 of register ``n``.
   * - ``0x400``
     - ``NAT``
     - read, write
     - Bit 0. Read: the NaT bit captured by the last ``REG_LO`` read.
       Write: the NaT bit for later register writes, kept until ``NAT`` is
       written again.
   * - ``0x404``
     - ``STATUS``
     - read
     - Bit 0: the core side is closed: it is in reset, or it has not yet
       seen the request low since its reset. Bit 1: a register write is
       held.
   * - ``0x408``
     - ``RSE_BSP``
     - read, write
     - ``bsp``, bits 31 to 0. ``bsp`` is 64 bits wide, and a write sets
       bits 31 to 0 and clears bits 63 to 32.
   * - ``0x40C``
     - ``RSE_ONDIE``
     - read
     - ``ondie``.
   * - ``0x410``
     - ``RSE_BASE_LO``
     - read, write
     - ``base``, bits 31 to 0. Bits 2 to 0 read as zero.
   * - ``0x414``
     - ``RSE_BASE_HI``
     - read, write
     - ``base``, bits 63 to 32.

Any other address ends with ERROR, as does a write to ``STATUS`` or
``RSE_ONDIE``. Bits that the table does not name read as zero.

A register is read and written as one 64-bit value, never torn:

* A read of ``REG_LO[n]`` reads register ``n`` through the core side and
  captures all 64 bits and NaT. It returns the low half.
* A read of ``REG_HI[n]`` returns the high half captured by the last
  ``REG_LO`` read, whatever its register, and does not reach the core.
* A write of ``REG_LO[n]`` is held in the slave with its byte enables, and
  sets STATUS bit 1. A second ``REG_LO`` write to the same register merges
  its enabled bytes into the held half, and one to another register
  replaces it.
* A write of ``REG_HI[n]`` writes register ``n`` through the core side:
  the held low half with its byte enables, if one is held, the high half
  with the byte enables of this write, and the NaT bit of ``NAT``. Once
  the write is done it clears the held low half, and a held low half for
  another register is dropped with it.

Byte enables follow ``hsize`` and ``haddr[1:0]``: a byte write enables one
byte, a halfword two, a word four.

A write of ``RSE_BSP`` sets ``bsp`` and clears ``ondie``. The RSE then
spends 33 cycles deriving the memory address of ``bsp``, during which it
takes no command and no other RSE-state access. A write of
``RSE_BASE_LO`` or ``RSE_BASE_HI`` sets that half of ``base``. A narrow
write to ``RSE_BSP``, ``RSE_BASE_LO`` or ``RSE_BASE_HI`` changes only the
bytes of the word that it enables. These writes and the reads of RSE state
go through the core side.

A ``REG_LO`` read is a debug read and a ``REG_HI`` write a debug write in
the ordering rule. The core side takes such an access in an issue cycle
``c`` with no RSE command running, raises ``stall`` from ``c+1``, and the
access takes effect after the results of ``c``. It sees every result
accepted up to ``c`` and none after it.

``hreadyout`` is low while an access waits for the core side. The wait is
at least four ``hclk`` cycles for the synchronisers.

The core side answers every request that it sees, as done or refused. It
refuses a request that it sees while it is in reset or closed, and it holds
its answer through its own reset until the request falls. An access that
the core side has carried out ends with OKAY, and one that it has refused
ends with ERROR. An access to the core side that starts while ``STATUS``
bit 0 reads 1 ends with ERROR without reaching the core side. An access
that ends with ERROR has had no effect.

Resets
------

Both resets are synchronous to their own clocks. A reset of one domain
alone leaves the other domain working. Register contents and SRAM contents
are not reset, so a register reads as it was before ``rst_n``.

``rst_n``
~~~~~~~~~

When ``rst_n`` is sampled low at an edge:

* ``stall`` is high from that edge on, and no transfer is accepted in a
  cycle in which ``rst_n`` is low;
* a result accepted in the cycle before ``rst_n`` first falls, or still
  held by the router then, is written in full or not at all, so a register
  that it names holds an unspecified value after the reset;
* reads in flight are dropped: ``op_valid`` is low from the
  next cycle on, so only operands due in the cycle in which ``rst_n`` first
  falls are still presented;
* the RSE returns to idle with ``bsp``, ``ondie`` and ``base`` at zero,
  and forgets an outstanding cache read;
* ``rse_cmd_ready``, ``dc_req_valid`` and ``dc_rsp_ready`` are low;
* the core side closes. A waiting debug access that the core side has not
  carried out ends with ERROR, and one that it has carried out ends with
  OKAY. The core side opens again once it has seen the slave's request
  low, so a reset of any length, even one ``clk`` cycle, ends the waiting
  access.

Let ``x`` be the first cycle with ``rst_n`` high. ``stall`` is high in
``x`` and ``x+1``, and ``x+2`` is the first issue cycle, in which reads,
results and RSE commands are accepted. The cache link may request from
``x+2`` on, but it has nothing to move until a spill. The core side takes
debug accesses again from ``x+2``, once it has seen the slave's request
low.

``hresetn``
~~~~~~~~~~~

When ``hresetn`` is low, the slave is idle, ``hreadyout`` is high and
``hresp`` is OKAY. A held low-half write is dropped. Afterwards ``REG_HI``
and ``NAT`` read zero until the next ``REG_LO`` read, and the NaT bit for
register writes is zero until ``NAT`` is written. The core side finishes or
drops a debug access that was in progress, without changing ``stall`` for
more than the access itself. The slave takes a new transfer from the first
``hclk`` cycle with ``hresetn`` high, and starts its request to the core
side once the acknowledge of the previous request is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several reads of one register in one cycle
     - All return the same value.
   * - Several results for one register in one cycle
     - Per byte the youngest slot with its enable set, NaT from the
       youngest slot.
   * - A result and a read of one register
     - As the ordering rule says.
   * - A result presented in a stall cycle
     - Not accepted. The core presents it again.
   * - Three or more results for one bank
     - Accepted together, written over the next cycles behind ``stall``.
   * - An RSE command and results or reads in the same cycle
     - The command takes effect after that cycle's results.
   * - A fill and a read of a filled register
     - Reads accepted from two issue cycles before the fill on return the
       filled value.
   * - A debug access while the RSE is busy
     - The access waits for the command that is running, and an access to
       RSE state also for the cache transfers in flight. No new command or
       background move starts meanwhile.
   * - A debug register write and a core result in the same cycle
     - The core result is accepted in an issue cycle before the debug write
       takes effect, so the debug write wins.
   * - An RSE command while a debug access is on the core side
     - ``rse_cmd_ready`` is low until the debug access is done. A command
       taken in the cycle in which the access arrives runs first.
   * - ``RSE_BSP`` written by debug and an RSE command
     - Ordered by the cycle in which each takes effect on the core side.
   * - Eviction of a slot and a fill of it
     - Cannot meet: the RSE does one of them at a time.
