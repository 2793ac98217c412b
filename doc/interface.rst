Interface specification
=======================

The processing element (``vpe``) contains an RV32IM control core and a
microcoded coprocessor with four ALU-multiply lanes, a multioperand
accumulator and a shifter-limiter, after the coprocessor of "A MIMD-based
video signal processing architecture suitable for large area integration and a
16.6-cm² monolithic implementation" (Section III.A). This document gives what
is seen at the ports and at the programmer-visible registers. It is the
reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 118 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 75 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - fabric-domain reset (HRESETn), active low, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``clk_fabric``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``clk_fabric``
     - interrupt request, level, active high
   * - ``pix_valid``, ``pix_data[63:0]``
     - in
     -
     - ``clk_core``
     - pixel beats from the frame-memory DMA
   * - ``pix_ready``
     - out
     - 1
     - ``clk_core``
     - pixel beat accepted when high together with ``pix_valid``
   * - ``res_valid``, ``res_data[63:0]``, ``res_first``, ``res_last``
     - out
     -
     - ``clk_core``
     - result record beats to the entropy coder, with ``res_first`` high on
       each header beat
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - result beat taken when high together with ``res_valid``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - scan chain ends; ``scan_out`` is 0 in the RTL

Both streaming ports follow the usual valid/ready rule: a beat moves on a
rising ``clk_core`` edge where valid and ready are both high. Once
``res_valid`` is high it stays high, with ``res_data``, ``res_first`` and
``res_last`` unchanged, until the beat is taken. ``pix_ready`` may rise and fall at any
time, and the DMA may hold ``pix_valid`` low between beats.

Resets
------

``rst_core_n`` is sampled by a two-stage synchronizer, in both directions.
The core domain enters reset at the second rising ``clk_core`` edge after the
port falls and leaves it at the second edge after the port rises, or at the
third where the port changes inside the synchronizer's capture window. Until then
it runs normally, and a beat that moves at a port at or before the edge at
which it enters reset is an ordinary transfer. ``clk_core`` must run while ``rst_core_n`` is low,
and the port must stay low across at least three of its rising edges.

The core reset is taken on a clock edge so that every SRAM pin changes only
just after a ``clk_core`` edge, as in normal operation. A clear that acts at
once would move the SRAMs' enables and addresses at any time, also inside
their setup and hold window while they are enabled, and a macro can then
disturb stored words. Memory contents are therefore kept across a core reset,
and the host can set ``RUN`` again without reloading.

``rst_fabric_n`` is used directly, and the fabric logic leaves reset at the
first ``clk_fabric`` edge at which it is high. It must stay asserted across
at least one rising edge of ``clk_fabric``. No SRAM pin depends on a
fabric-domain register with a reset.

Neither reset clears a register of the other domain. The fabric logic sees
the core domain's state, and the core-side bridge the fabric's, through a
two-stage synchronizer on its own clock, two to three of its own clock edges
after it changes. After its reset each side comes up only once the other side
has seen it in that reset, through a second synchronizer back that its own
reset clears, so that no transfer is answered by both sides and the fabric
logic sees every core reset, however short.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset
     - The core stops and is held halted (``RUN`` = 0). The coprocessor, the
       pixel descriptor, the output streamer, the result ring and all control
       registers return to their reset values. ``pix_ready`` and ``res_valid``
       are low from the edge at which the core domain enters reset until
       firmware starts a new descriptor or record. Memory contents are kept.
       A record cut short ends without ``res_last``, and the next record
       starts with ``res_first``.
   * - core reset, AHB side
     - Every new transfer is answered with an ERROR response while the fabric
       logic sees the core domain in reset. That view is a two-stage
       synchronized copy, and the core side comes up only once it has been
       seen in reset, so transfers that start up to seven ``clk_fabric``
       cycles after the core domain leaves reset can still get ERROR (up to
       four after a core reset of eight ``clk_core`` cycles or more). A
       transfer still pending when the fabric logic sees the core domain in
       reset is answered with ERROR. This includes a transfer that starts in
       the up to three ``clk_fabric`` cycles after the core domain enters
       reset, before the fabric logic sees it. A write answered with ERROR
       may or may not have taken effect.
   * - fabric reset
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and ``ahb_irq`` is low
       while ``rst_fabric_n`` is low. The core domain keeps running, the
       mailbox and data memory keep their contents and an interrupt request
       stays pending in the core domain, so ``ahb_irq`` rises again after the
       reset ends. A transfer pending when the fabric reset arrives is dropped;
       a write may or may not have taken effect. A transfer in the first
       cycle after the reset ends is accepted. It crosses into the core domain
       once the core side has seen the fabric reset, and completes within the
       40-cycle bound.

AHB-Lite slave
--------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at a ``clk_fabric`` edge. NONSEQ and SEQ are
treated alike, and IDLE and BUSY get a zero-wait OKAY. Byte, halfword and word
sizes are supported for writes to memories. A byte or halfword write to a
register, and any transfer with ``ahb_hsize`` above 2, is answered with ERROR.
Reads of every size return the whole word. Every accepted transfer stretches
the data phase with ``ahb_hreadyout`` low. Transfers to an unmapped address or
with a refused size, and transfers met while the fabric logic sees the core
domain in reset, are answered in the fabric domain; all others cross into the
core domain. A transfer completes within 40 ``clk_fabric`` cycles. An ERROR
response takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then
both high.

.. list-table:: AHB address map (byte addresses)
   :header-rows: 1

   * - range
     - target
     - rule
   * - ``0x0000`` to ``0x07FF``
     - program memory, 512 x 32
     - read and write only while ``RUN`` = 0, else ERROR
   * - ``0x0800`` to ``0x0FFF``
     - data memory, 512 x 32
     - always; the AHB access takes the memory port ahead of the core
   * - ``0x1000`` to ``0x17FF``
     - microcode, 256 x 48, one microword every 8 bytes
     - read and write only while the coprocessor is idle, else ERROR
   * - ``0x1800``
     - ``RUN_CTRL``
     - bit 0 ``RUN`` (read and write), bit 1 coprocessor busy (read only)
   * - ``0x1804``
     - ``DOORBELL``
     - a write stores the value for the core and sets the doorbell flag; a
       write taken while the flag is set also sets the overrun bit, as
       described under the doorbell. A read returns the stored value
   * - ``0x1808``
     - ``IRQ``
     - bit 0 reads the pending interrupt request; writing 1 to bit 0 clears it
   * - ``0x180C``
     - ``ID``
     - reads ``0x0001_0304`` (version 1 in bits 23 to 16, revision 3 in
       bits 15 to 8, four lanes in bits 7 to 0); writes are ignored.
       Release 1.4 reads ``0x0001_0204``, releases 1.1 to 1.3 read
       ``0x0001_0104`` and release 1.0 reads ``0x0001_0004``. The derivative ``vpe_w8k`` reads ``0x0002_0004``
       (version 2 for the 8 KiB window, revision 0, four lanes)
   * - any other address
     - none
     - ERROR

Microword ``n`` sits at ``0x1000 + 8n``. Its bits 31 to 0 are at offset 0 and
its bits 47 to 32 at offset 4 (bits 15 to 0 of that word; the upper half of
the data is ignored on writes and reads back as 0). A write to one half leaves
the other half unchanged.

An AHB write is acknowledged only after the memory or register write has been
done in the core domain, so a read that follows a completed write returns the
new value. The coprocessor counts as busy for the microcode rule from the cycle
after a ``COP_CTRL`` write that starts it, and an access refused in its access
cycle leaves the memory unchanged. The interrupt request is a level held in the core domain; ``ahb_irq``
is its two-stage synchronized copy.

Run control
-----------

``RUN`` resets to 0. While it is 0, the core is held at its reset vector with
an empty pipeline, and the microsequencer cannot be started. Writing ``RUN`` =
1 starts the core at program address 0. Writing ``RUN`` = 1 while ``RUN`` is 1
changes nothing. Writing ``RUN`` = 0 stops the core
between instructions; it does not stop a coprocessor run already started. No
port moves before ``RUN`` is first set: ``pix_ready`` and ``res_valid`` stay
low, and ``ahb_irq`` stays low.

Control core
------------

The core executes RV32I and the M extension in machine mode. FENCE, ECALL,
EBREAK and the CSR instructions execute as no-operations; other encodings are
undefined. There are no interrupts or exceptions. Misaligned loads and stores
ignore the low address bits. Instructions are fetched from the program memory,
with instruction address bits 10 to 2 selecting the word. The program counter
holds 11 bits and wraps within 2 KiB. AUIPC adds to that address, and a link
is that address plus 4 without the wrap (a JAL at ``0x7FC`` links ``0x800``).

Instructions complete in program order. An instruction that reads the
destination register of a load or a multiply immediately ahead of it waits
until that result is ready. It never waits for a load or multiply whose
destination it does not read, and register fields that its format does not
use are never compared: ``rs2`` of I-type, load, LUI, AUIPC and JAL
instructions, and ``rs1`` of LUI, AUIPC and JAL.

.. list-table:: Core data address map (bits 31 to 18 are ignored)
   :header-rows: 1

   * - range
     - target
     - access
   * - ``0x0001_0000`` to ``0x0001_07FF``
     - data memory
     - byte, halfword and word
   * - ``0x0002_0000`` to ``0x0002_03FF``
     - result buffer, 256 x 32
     - byte, halfword and word
   * - ``0x0003_0000`` to ``0x0003_00FF``
     - control registers
     - word only. Byte and halfword accesses are not to be used
   * - ``0x0000_0000`` to ``0x0000_FFFF``
     - none
     - loads return 0, stores are ignored
   * - any other address
     - none
     - not to be used

Control registers
-----------------

Offsets are from ``0x0003_0000``. Unlisted bits read as 0. All reset to 0
except where stated.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - function
   * - ``0x00``
     - ``COP_CTRL``
     - W: [7:0] start address, [31] go. R: [0] busy
     - writing go = 1 while idle starts the microsequencer at the start
       address; ignored while busy
   * - ``0x04``
     - ``STATUS``
     - R: [0] coprocessor busy, [1] pixel descriptor active, [2] streamer
       busy, [3] doorbell flag, [4] configuration write refused, [5]
       doorbell overrun
     - bit 4 is described under configuration writes, bit 5 under the
       doorbell
   * - ``0x08``
     - ``RES_COUNT``
     - R: [8:0]
     - result-ring words written and not yet released. The count stops at 0
       and at 511, whatever updates meet in a cycle
   * - ``0x0C``
     - ``RES_RELEASE``
     - W: [8:0]
     - subtracts the value from ``RES_COUNT``
   * - ``0x10``
     - ``RING_MARGIN``
     - RW: [8:0], reset 16
     - ring-room condition: ``RES_COUNT`` + ``RING_MARGIN`` < 256, as
       described under the microsequencer
   * - ``0x14``
     - ``DOORBELL``
     - R: [31:0] value from AHB. W: with bit 5 clear, clears the doorbell
       flag; with bit 5 set, clears the overrun bit and leaves the flag
     -
   * - ``0x18``
     - ``IRQ``
     - R: [0] request pending. W: [0] = 1 sets the request
     - the AHB ``IRQ`` register clears it
   * - ``0x20``
     - ``AG0_PTR``
     - RW: [11:0], in ``vpe_w8k`` [12:0]
     - search-window byte address. A write loads the pointer, and a read
       returns the pointer as the run has stepped it
   * - ``0x24`` to ``0x30``
     - ``AG0_STEP0`` to ``AG0_STEP3``
     - RW: [11:0], in ``vpe_w8k`` [12:0]
     - signed steps, added modulo 4096; in ``vpe_w8k`` bit 12 is the sign
       and steps are added modulo 8192
   * - ``0x34``
     - ``AG1_PTR``
     - RW: [6:0]
     - current-block address in 32-bit units. A read returns the pointer as
       the run has stepped it
   * - ``0x38`` to ``0x44``
     - ``AG1_STEP0`` to ``AG1_STEP3``
     - RW: [6:0]
     - signed steps, added modulo 128
   * - ``0x48``, ``0x4C``, ``0x50``, ``0x54``
     - ``WR0_PTR``, ``WR0_STEP0``, ``WR0_STEP1``, ``WR0_CFG``
     - RW: [11:0], [11:0], [11:0] (each [12:0] in ``vpe_w8k``), CFG [0]
       destination (0 result buffer, 1 banks), [2:1] packing (0 word, 1
       halfword, 2 byte)
     - result writer set 0. A read of ``WR0_PTR`` returns the pointer as the
       run has stepped it
   * - ``0x58``, ``0x5C``, ``0x60``, ``0x64``
     - ``WR1_PTR``, ``WR1_STEP0``, ``WR1_STEP1``, ``WR1_CFG``
     - as set 0
     - result writer set 1. A read of ``WR1_PTR`` returns the pointer as the
       run has stepped it
   * - ``0x68``
     - ``PIX_ADDR``
     - RW: [8:0] 64-bit word address ([9:0] in ``vpe_w8k``), [15]
       destination (0 banks, 1 current block)
     - the address advances by one after every beat
   * - ``0x6C``
     - ``PIX_COUNT``
     - RW: [9:0], in ``vpe_w8k`` [10:0]
     - a write sets the beats still to accept; reads the remaining count
   * - ``0x70``
     - ``OUT_ADDR``
     - RW: [7:0]
     - first result-buffer word of the next record. A record leaves it
       unchanged
   * - ``0x74``
     - ``OUT_CTRL``
     - W: [8:0] data words (even), [15:12] record kind, [16] release, [31]
       go. R: [0] busy
     - go = 1 while idle starts a record; ignored while busy
   * - ``0x78``
     - ``OUT_MB``
     - RW: [15:0]
     - macroblock number placed in the next header
   * - ``0x80`` to ``0xBC``
     - ``COEF``
     - RW: [15:0] signed
     - coefficient of set ``s`` and lane ``l`` at ``0x80 + 16s + 4l``

Configuration writes
~~~~~~~~~~~~~~~~~~~~

Writes to ``AG0_PTR``, ``AG0_STEP0`` to ``AG0_STEP3``, ``AG1_PTR``,
``AG1_STEP0`` to ``AG1_STEP3``, the ``WR0_*`` and ``WR1_*`` registers and
``COEF`` are configuration writes. A configuration write while the coprocessor
is busy is refused: it changes no register, and it sets ``STATUS`` bit 4. A run
in progress therefore always completes with the configuration that it started
with.

For this rule the coprocessor is busy from the cycle after the ``COP_CTRL``
write that starts a run, as for the microcode rule, through the last cycle in
which ``STATUS`` bit 0 reads 1. A configuration write in the cycle right after
the starting write is refused, as is one in the last cycle in which ``STATUS``
bit 0 reads 1, and one in the first cycle in which it reads 0 takes effect.
Reads are never refused.

``STATUS`` bit 4 is cleared by the next ``COP_CTRL`` write that starts a run,
so that a read in the cycle after that write returns 0, and by a core reset.
A ``COP_CTRL`` write that starts no run, because go is 0 or the coprocessor is
busy, leaves it set, as do all other writes and reads.

Release 1.0 has no bit 4, and in it a configuration write while the
coprocessor is busy takes effect at once, with an undefined effect on the run
in progress.

Doorbell
~~~~~~~~

An AHB write to ``DOORBELL`` stores its value and sets the doorbell flag
(``STATUS`` bit 3) at the core edge at which the write is taken into the core
domain. A core write to ``DOORBELL`` with bit 5 of the data clear takes the
doorbell: it clears the flag and leaves bit 5 unchanged. When an AHB write and
such a core write are taken at the same core edge the AHB write wins: the new
value is stored and the flag stays set.

``STATUS`` bit 5, the doorbell overrun bit, is set at a core edge at which an
AHB ``DOORBELL`` write is taken while the doorbell flag is set, unless the core
takes the doorbell at the same edge. In that case the value is not lost, since
the core has read it before taking it, and bit 5 is not set. A core write to
``DOORBELL`` with bit 5 of the data set clears bit 5 and leaves the flag as it
is, so that clearing bit 5 never drops a doorbell that the core has not taken.
If such a write meets a set at the same core edge, the set wins, because the
value that the set reports has been overwritten. A core reset clears bit 5.

Release 1.4 clears the flag at every core ``DOORBELL`` write, whatever bit 5,
and there a core write keeps bit 5 from being set at the same edge. Release 1.3
and earlier read ``STATUS`` bit 5 as 0 and ignore bit 5 of a core
``DOORBELL`` write.

Coprocessor
-----------

The microsequencer fetches 48-bit microwords from the microcode memory and
issues at most one per ``clk_core`` cycle. An issued word passes through the
pipeline stages S1 to S9 of the plan, and nothing after S1 ever stalls.

Local memory
~~~~~~~~~~~~

The search window lives in four word-interleaved banks of 256 x 32. Byte
address ``p`` (12 bits) is word ``p[11:2]``, held in bank ``p[3:2]`` at row
``p[11:4]``, byte lane ``p[1:0]`` (bits ``8p[1:0]+7`` to ``8p[1:0]``). A
read at ``p`` returns the eight bytes ``p`` to ``p+7`` modulo 4096, whatever
the alignment, in one access. The current block memory is 64 x 64; address
``q`` (7 bits, in 32-bit units) names 64-bit word ``q[6:1]`` and its half
``q[0]``. Byte ``k`` of a 64-bit word is bits ``8k+7`` to ``8k``.

In the derivative ``vpe_w8k`` the window is 8 KiB in four word-interleaved
banks of 512 x 32. Byte address ``p`` is 13 bits: word ``p[12:2]`` in bank
``p[3:2]`` at row ``p[12:4]``, and a read at ``p`` returns the bytes ``p`` to
``p+7`` modulo 8192. A read at 4092 therefore returns bytes 4092 to 4099,
where release 1.4 returns 4092 to 4095 and 0 to 3, and a read at 8190 returns
8190, 8191 and 0 to 5. The bank claims and the priorities below are the same.
Firmware writes every step of ``AG0`` and of the result writer as a full
13-bit signed value. A step masked to 12 bits, as programs for 1.4 write it,
reads as a positive step (-48 written as ``0xFD0`` reads as +4,048), so such
programs must be rebuilt for ``vpe_w8k``.

Each bank and the current block memory serve one access per cycle, in this
order of priority:

1. a result-writer write to a bank,
2. a coprocessor read at S1,
3. a pixel write.

A coprocessor word whose read needs a bank that the result writer takes in
that cycle is not issued in that cycle. A read at ``p`` claims every bank
that the bytes ``p`` to ``p+7`` touch (two banks when ``p[1:0]`` = 0, else
three), in every operand mode. The result of a word issued in cycle ``t``
takes its bank in cycle ``t + 9``. The current block memory has no
result-writer writes.

Operand selection
~~~~~~~~~~~~~~~~~

Let ``A[j]`` be the byte at window address ``p+j`` (``j`` = 0 to 7) and
``B[k]`` byte ``k`` of current-block word ``q[6:1]``. The A and B modes give
each lane ``i`` (0 to 3) a 16-bit operand:

.. list-table::
   :header-rows: 1

   * - mode
     - A operand of lane i
     - B operand of lane i
   * - 0, segment
     - ``{A[2i+1], A[2i]}``
     - ``{B[2i+1], B[2i]}``
   * - 1, bytes
     - ``A[i]``, zero-extended
     - ``B[4q[0]+i]``, zero-extended
   * - 2, zero
     - 0
     - 0
   * - 3
     - 0
     - 0

With no read in the word (``a_rd`` or ``b_rd`` = 0), the operand is that of
the zero mode.

Lanes
~~~~~

Each lane computes a value ``v`` from its operands and then a product.

.. list-table::
   :header-rows: 1

   * - alu
     - packed = 0 (16-bit signed operands)
     - packed = 1 (two unsigned bytes ``a0``, ``a1`` and ``b0``, ``b1``)
   * - 0
     - ``A + B``
     - ``(a0 + b0) + (a1 + b1)``
   * - 1
     - ``A - B``
     - ``(a0 - b0) + (a1 - b1)``
   * - 2
     - ``|A - B|``
     - ``|a0 - b0| + |a1 - b1|``
   * - 3
     - ``A``
     - ``a0 + a1``

``v`` is computed without overflow and then saturated to the signed 16-bit
range. The lane result is ``v x C`` (signed 16 x 16 to 32 bits) with ``mul`` =
1, where ``C`` is the lane's coefficient in the selected set, or ``v``
sign-extended with ``mul`` = 0.

Accumulator and shifter-limiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four lane results are added, sign-extended, into the 40-bit accumulator in
the cycle of a word with ``acc_en`` = 1: ``acc <= (first ? 0 : acc) + sum``,
modulo 2^40. A word whose out condition holds sends the updated value to the
shifter-limiter. There it is shifted right arithmetically by ``shift`` bits,
rounding half up (``2^(shift-1)`` is added first when ``shift`` > 0), and
saturated:

.. list-table::
   :header-rows: 1

   * - sat
     - range
     - extension to 32 bits
   * - 0
     - signed 16 bit
     - sign
   * - 1
     - unsigned 16 bit
     - zero
   * - 2
     - signed 8 bit
     - sign
   * - 3
     - unsigned 8 bit
     - zero

Result writer
~~~~~~~~~~~~~

Each result goes through writer set ``wsel``, which has a pointer ``P`` (12
bits), two steps and a configuration. The packing gives the word address and
the lane that is written with the bit mask; the other lanes of the word are
unchanged.

.. list-table::
   :header-rows: 1

   * - packing
     - word address
     - lane written
   * - 0, word
     - ``P``
     - bits 31 to 0, the result extended to 32 bits
   * - 1, halfword
     - ``P >> 1``
     - halfword ``P[0]``, the low 16 bits of the result
   * - 2, byte
     - ``P >> 2``
     - byte ``P[1:0]``, the low 8 bits of the result

The word address is taken modulo 256 in the result buffer and modulo 1024 in
the banks, where word ``w`` is bank ``w[1:0]``, row ``w[9:2]``. After each
result ``P`` advances by step ``wstep`` of the set, modulo 4096. In
``vpe_w8k``, ``P`` and the steps are 13 bits, the word address is taken
modulo 2048 in the banks (row ``w[10:2]``), and ``P`` advances modulo 8192, so
packing 0 reaches all of the window from ``P`` = 0 to 2047, packing 1 from 0
to 4095 and packing 2 from 0 to 8191.

Result writes have the first priority at the result buffer. Every write into
the last lane of a result-buffer word (packing 0 always, packing 1 with
``P[0]`` = 1, packing 2 with ``P[1:0]`` = 3) adds one to ``RES_COUNT``.

Microsequencer
~~~~~~~~~~~~~~

Writing ``COP_CTRL`` with go = 1 starts fetching at the start address.
``STATUS`` bit 0 is high from that write until a HALT word has been reached
and every result and write-back of the run has been written, so a load that
follows the fall of busy sees the last result. The
kind of a microword is set by bits 47 and 46.

.. list-table:: OP word (kind 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45
     - ``a_rd``
     - read the banks at ``AG0_PTR``
   * - 44:43
     - ``a_mode``
     - A operand mode
   * - 42:40
     - ``a_step``
     - [2] step AG0 after the access, also when ``a_rd`` is 0. [1:0] step
       register
   * - 39
     - ``b_rd``
     - read the current block at ``AG1_PTR``
   * - 38:37
     - ``b_mode``
     - B operand mode
   * - 36:34
     - ``b_step``
     - [2] step AG1, also when ``b_rd`` is 0. [1:0] step register
   * - 33:32
     - ``alu``
     - lane operation
   * - 31
     - ``packed``
     - two 8-bit halves per lane
   * - 30
     - ``mul``
     - multiply by the coefficient
   * - 29:28
     - ``cset``
     - coefficient set
   * - 27
     - ``acc_en``
     - update the accumulator
   * - 26:25
     - ``first``
     - 0 never, 1 always, 2 in the first iteration of loop 0, 3 in the first
       iteration of loop 1
   * - 24:23
     - ``out``
     - 0 never, 1 always, 2 in the last iteration of loop 0, 3 in the last
       iteration of loop 1
   * - 22:19
     - ``shift``
     - right shift, 0 to 15
   * - 18:17
     - ``sat``
     - saturation
   * - 16
     - ``wsel``
     - writer set
   * - 15
     - ``wstep``
     - writer step
   * - 14:13
     - ``wait``
     - 0 none; 1 ring room, in the first iteration of loop 0 only; 2 ring
       room; 3 drain
   * - 12:0
     -
     - 0

.. list-table:: LOOP word (kind 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:44
     - ``k``
     - loop 0, 1 or 2
   * - 43:36
     - ``start``
     - first word of the body
   * - 35:28
     - ``end``
     - last word of the body
   * - 27:16
     - ``count``
     - iterations, 1 to 4095 (0 counts as 1)
   * - 15:13
     - ``a_exit``
     - [2] on exit, step AG0 by step register [1:0] instead of ``a_step``
   * - 12:10
     - ``b_exit``
     - the same for AG1
   * - 9:0
     -
     - 0

.. list-table:: CTRL word (kind 2)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:43
     - ``op``
     - 0 no operation, 1 jump to [7:0], 2 halt, 3 drain
   * - 7:0
     - ``target``
     - jump target

Kind 3 is a no-operation. An OP word with ``acc_en`` = 0 leaves the
accumulator unchanged, and its out condition is ignored.

A LOOP word makes loop ``k`` active with iteration 1. Loops stay active, and
keep their settings, until they are set up again or the run ends. The end of a
loop must lie at least three words after its LOOP word, and the start after
the LOOP word. When the word at an active loop's end address is issued, the
loops whose end it is are taken from loop 0 upward: the first one not in its
last iteration advances by one iteration and the next word is its start; every
lower one that was in its last iteration returns to iteration 1. If all of
them were in their last iteration, they all return to iteration 1 and the next
word follows. So loops that end on one word nest with loop 0 innermost, and
cost no cycle at their end. The AG steps of that word are the exit steps of
the highest-numbered loop that left its last iteration, where that loop
enables them, and otherwise the word's own.

The wait field holds the word before issue until its condition is true: ring
room means ``RES_COUNT + RING_MARGIN < 256``, where ``RES_COUNT`` counts a
release of the cycle before as not yet made; drain means that every earlier
word has left S9 and every write-back is done. ``RING_MARGIN`` must cover the
result words still in the pipeline, which is at most 9. With it the
comparison is strict because the word that issues in the cycle is not yet
counted, and the ring then never holds more than 256 words that are not
released. Release 1.4 and earlier test ``RES_COUNT + RING_MARGIN <= 256``, so
there the margin must be at least 10.

A word held by a drain (an OP word with wait 3, or a CTRL drain word) issues
at the earliest 11 cycles after the last earlier word. LOOP, CTRL no-operation
and kind 3 words take one issue cycle each. A jump word is followed by two
cycles in which no word issues. HALT stops fetching; the run ends once the
pipeline has drained.

Throughput follows from this: a 16 x 16 candidate of 16 rows of two
eight-pixel reads issues 32 words with no gap, and a forward 4 x 4 transform
issues four products in every cycle while no write-back meets a read in the
same bank. The transform keeps to three rules for that:

1. Each four-pixel row of the prediction starts at an 8-byte-aligned window
   address (``p[2:0]`` = 0), so a pass-1 read claims one bank pair, banks 0
   and 1 or banks 2 and 3.
2. Each pass-1 result is written into the bank pair that the word issued
   nine cycles after it does not read.
3. Pass 2 writes only into the result buffer, and its first nine words read
   no bank that the last nine pass-1 write-backs take.

The workload keeps the prediction in banks 0 and 1, one block row to a
16-byte line, with a copy of the first block in banks 2 and 3. The first
three groups of intermediates land while that copy is read, so they go to
banks 0 and 1, and pass 2 reads them first. Every later group goes to banks 2
and 3. A prediction taken from the search window at a motion vector that is
not a multiple of eight pixels breaks rule 1: each read claims three banks,
every write-back then holds the next word back by the bank order above, no
result is lost, and the rate falls below four products a cycle (3.2 in bench
run ``unaligned``, with every prediction row three bytes past alignment). Such a
prediction is fetched again by the DMA into an aligned place, as in the
workload, or copied there by the coprocessor before the transform.

Writer packing 3, LOOP ``k`` = 3, CTRL op codes 4 to 7, odd ``OUT_CTRL`` word
counts and counts above 256, a ``PIX_ADDR`` write while ``STATUS`` bit 1 is
set, a microprogram that runs past word 255, and a LOOP or CTRL word at an
active loop's end address are not to be used.

Test mode
---------

With ``scan_mode`` = 1 the core reset synchronizer is bypassed, so
``rst_core_n`` resets the core domain directly, and every SRAM is held
disabled. ``scan_en`` = 1 shifts the scan chains. Both are 0 in functional
use. A change of ``scan_mode`` moves the SRAM enables at once, so memory
contents are not kept across test mode.

Result buffer
-------------

The result buffer (256 x 32) is shared by the result writer (first priority),
the output streamer (second, only while its output register has room) and the
core (last; the core stalls). Used as a ring, its words are counted by
``RES_COUNT``; the core releases words with ``RES_RELEASE``, and the streamer
releases every word it sends when ``OUT_CTRL`` bit 16 was set.

Result output
-------------

Writing ``OUT_CTRL`` with go = 1 starts a record of ``n`` data words
(``n`` even) from ``OUT_ADDR``, wrapping modulo 256. The record is a header
beat and ``n/2`` data beats:

.. list-table::
   :header-rows: 1

   * - beat
     - ``res_data``
   * - header
     - [63:52] 0, [51:48] record kind, [47:32] ``OUT_MB``, [31:16] ``n/2``,
       [15:0] 0
   * - data ``i``
     - [31:0] word ``2i``, [63:32] word ``2i+1``

``res_first`` is high on the header beat and low on every data beat.
``res_last`` is high on the last beat of the record (the header when ``n`` is
0). The streamer reads two words per beat, so a record leaves one beat
every two cycles on average. A beat that ``res_ready`` held back can be
followed by the next in the following cycle.

A core reset can end a record without ``res_last``. The entropy coder starts
a new record at every beat with ``res_first`` and discards a record that is
still unfinished at that point, so only the beats of the cut record are lost.
The beat count in the header cannot serve for this, because a new header that
follows a cut record would be taken as one of its data beats.

Pixel input
-----------

Writing ``PIX_COUNT`` arms the descriptor: ``pix_ready`` is high while beats
remain and the input stage has room. Each beat is written at ``PIX_ADDR``,
which then advances by one. In the banks, 64-bit word ``a`` (9 bits) covers
window words ``2a`` (bits 31 to 0) and ``2a+1`` (bits 63 to 32), so byte
``k`` of the beat is window byte ``8a + k``. In ``vpe_w8k``, ``a`` is 10 bits
and advances modulo 1024, and ``PIX_COUNT`` is 11 bits, so one descriptor
of 1,024 beats loads the whole window. In the current block memory it is
word ``a[5:0]``. Pixel writes have the lowest priority at every memory, so
beats wait while the coprocessor reads their banks. ``STATUS`` bit 1 stays high
until the last beat has been written. A core reset cancels the descriptor, and
the DMA then restarts its transfer.

Order between requesters
------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requesters in one cycle
     - outcome
   * - data memory
     - AHB and core
     - AHB first, the core waits one cycle
   * - program memory
     - AHB and fetch
     - AHB only while ``RUN`` = 0; fetch only while ``RUN`` = 1
   * - microcode memory
     - AHB and microsequencer
     - AHB only while idle, else ERROR
   * - a bank
     - result writer, S1 read, pixel write
     - in that order
   * - result buffer
     - result writer, streamer, core
     - in that order
   * - ``RES_COUNT``
     - writer increment, core release, streamer release
     - all applied in the same cycle
   * - ``IRQ`` request
     - core set and AHB clear in the same core cycle
     - the set wins
   * - ``DOORBELL`` flag
     - AHB write and core ``DOORBELL`` write with bit 5 clear in the same
       core cycle
     - the AHB write wins
   * - ``STATUS`` bit 5
     - AHB ``DOORBELL`` write while the flag is set, and core ``DOORBELL``
       write, in the same core cycle
     - with bit 5 of the core write clear, bit 5 is not set; with it set,
       the AHB write wins and bit 5 is set
