CDE engine interface
====================

The engine has three interfaces. The distributor sends sample blocks on the west
edge, the collector takes equalized samples on the east edge, and firmware sets
the engine up over AXI4-Lite on the south edge. This document gives everything
that can be seen at the ports and in the registers, in enough detail to verify
the engine from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - 850 MHz data path clock
   * - cfg_clk
     - in
     - 1
     -
     - 425 MHz register clock, core_clk divided by 2, rising with core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - register domain reset, active low
   * - in_valid
     - in
     - 1
     - core_clk
     - in_sample carries a sample
   * - in_start
     - in
     - 1
     - core_clk
     - first sample of a block
   * - in_sample
     - in
     - 20
     - core_clk
     - {Q[9:0], I[9:0]}, two's complement
   * - in_accept
     - out
     - 1
     - core_clk
     - one-cycle pulse: the block that started two cycles earlier is accepted
   * - out_valid
     - out
     - 1
     - core_clk
     - out_sample carries a kept sample
   * - out_start
     - out
     - 1
     - core_clk
     - first kept sample of a block
   * - out_sample
     - out
     - 20
     - core_clk
     - {Q[9:0], I[9:0]}, zero while out_valid is low
   * - s_axi_aw*
     - in/out
     -
     - cfg_clk
     - awvalid, awready, awaddr[15:0]
   * - s_axi_w*
     - in/out
     -
     - cfg_clk
     - wvalid, wready, wdata[31:0], wstrb[3:0]
   * - s_axi_b*
     - in/out
     -
     - cfg_clk
     - bvalid, bready, bresp[1:0]
   * - s_axi_ar*
     - in/out
     -
     - cfg_clk
     - arvalid, arready, araddr[15:0]
   * - s_axi_r*
     - in/out
     -
     - cfg_clk
     - rvalid, rready, rdata[31:0] (zero while rvalid is low and with SLVERR),
       rresp[1:0]
   * - scan_en
     - in
     - 1
     - shift clock
     - shift enable, opens every clock gate
   * - scan_mode
     - in
     - 1
     - shift clock
     - test mode, bypasses the reset synchronizers
   * - scan_in
     - in
     - 8
     - shift clock
     - chain inputs
   * - scan_out
     - out
     - 8
     - shift clock
     - chain outputs (tied low until the chains are stitched in layout)

The sample ports in_* and out_* go straight to or from port flops, with no logic
between the pin and the flop. Every output of the engine comes from a flop. The
AXI ready and valid outputs and rdata also pass one AND gate with the early copy
of the cfg reset, which falls with the pin, so they fall as soon as cfg_rst_n
asserts and no transfer completes while the reset is applied. Those gates feed
only the output pins: no register takes the early copy. The AXI inputs are not
held to the port-flop rule. bready and rready at the pins decide, within the
input budget, whether bvalid and rvalid fall at the edge that takes the
response, so a master that holds ready high takes each response once. scan_en and
scan_mode are 0 in functional operation.

Block protocol
--------------

A block is 4,096 consecutive samples with in_start high on the first. The engine
runs on a frame of 4,096 core_clk cycles. It accepts a block-start when ENABLE is
set, the engine has been idle once since the last cfg reset, and either no block
is in flight, in which case the start sets the frame phase, or the start falls
on a frame boundary, which is exactly 4,096 cycles after the start of an
accepted block or of a bubble frame. in_accept pulses for
one cycle two cycles after in_start is at the pin.

A block that is not accepted is refused: it is ignored, the refused counter
counts it and the sticky REFUSED bit is set. This covers a start while ENABLE is
clear, a start off the frame phase while blocks are in flight, a start inside an
accepted block other than on its frame boundary, and, after a cfg reset, every
start until the engine has been idle once (see Resets). A start that is refused
doesn't disturb the block that is already arriving.

Firmware causes refusals itself when it clears ENABLE, or resets the registers,
to change the configuration. A start off the frame phase while blocks are in
flight, with ENABLE set and the engine not waiting to be idle after a cfg reset,
is different: the distributor has lost the frame phase, and every block is lost
until six frames after the last accepted block, when a start sets a new phase
(five or six blocks in a back-to-back stream). In releases 1.4 and 1.5 such a
start, which includes one inside an accepted block other than on its frame
boundary, also sets the sticky OVERRUN bit (STATUS[11]). Each of them counts
once in REFUSED_COUNT and sets REFUSED.

Inside an accepted block a sample with in_valid low is taken as zero and sets the
sticky GAP bit. in_valid outside an accepted block is ignored. in_valid and
in_sample are not checked on cycles that carry no block.

A frame with no block (a bubble) passes down the pipeline and produces no output.
Blocks in flight are finished, whatever happens to ENABLE.

Output. For a block with overlap O, the engine sends samples n = O to 4,095 of
the block's equalized output on 4,096 - O consecutive cycles, with out_valid high
on each and out_start high on the first (n = O). out_start of a block comes
exactly L + O cycles after its in_start was at the pin, where L is the same for
every block and every overlap (the latency). Back-to-back blocks leave 4,096
cycles apart.

Enable and drain. Clearing ENABLE stops new blocks, lets those in flight finish
and sets IDLE once the pipeline is empty. A CTRL write acts on block-starts at
the pin from the core_clk cycle before its bvalid rises. If S is the cycle of
the last accepted in_start, IDLE is 0 from the cycle of in_accept of a block
that starts from idle until S + 24,577, and 1 from S + 24,578. A STATUS read
returns the value in the core_clk cycle that ends at its address handshake.
The configuration copies used by the data path are loaded only while IDLE is 1.

A block counts as in flight for six frames from its in_start, which covers the
latency and its output, and bubble frames keep the frame phase until then. If
the last accepted block started at cycle S, a start at S + 24,576 still falls
on a frame boundary, and any start after it sets a new frame phase.

.. list-table:: Block protocol figures
   :header-rows: 1

   * - Figure
     - Value
   * - in_start to in_accept
     - 2 cycles
   * - cycles per block
     - 4,096
   * - latency L (in_start to out_start, less the overlap)
     - the same for every block, under 17,500 cycles; the measured value is in
       the README
   * - overlap O
     - 256 to 2,048

Registers
---------

All registers are 32 bits wide on the AXI4-Lite slave. Bits not listed read as 0
and are ignored on write. Release 1.1 adds SAT_UNITS and raises the version in
ID. Release 1.4 adds STATUS[11] OVERRUN and sets the metal revision in ID to 1.
Releases 1.5 and 1.6 change ID only. Everything else is the same in releases
1.0 to 1.6.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x0CDE0100 (1.0), 0x0CDE0110 (1.1 to 1.3), 0x0CDE0111 (1.4),
       0x0CDE0120 (1.5), 0x0CDE0130 (1.6)
     - [31:4] engine identifier and version, [3:0] metal revision
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x0008
     - STATUS
     - RO, W1C
     - 0x1 after both resets
     - [0] IDLE (RO), [1] CORE_RESET (RO), [8] SAT, [9] GAP, [10] REFUSED,
       [11] OVERRUN (1.4 and 1.5)
   * - 0x000C
     - OVERLAP
     - RW while idle
     - 1024
     - [11:0] overlap O, 256 to 2,048
   * - 0x0010
     - SCALE
     - RW while idle
     - model default
     - [23:0] stage scaling, see the specification
   * - 0x0014
     - SHIFT
     - RW while idle
     - model default
     - [4:0] response shift sh
   * - 0x0018
     - ACCEPTED
     - RO
     - 0
     - blocks accepted since the core reset, modulo 2^32
   * - 0x001C
     - REFUSED_COUNT
     - RO
     - 0
     - blocks refused since the core reset, modulo 2^32
   * - 0x0020
     - SAT_UNITS (1.1 and later)
     - RO, W1C
     - 0
     - [0] u_fft_col, [1] u_twiddle, [2] u_fft_row, [3] u_response,
       [4] u_ifft_row, [5] u_twiddle_conj, [6] u_ifft_col, [7] u_output
   * - 0x4000 to 0x7FFC
     - RESPONSE
     - RW while idle
     - undefined
     - H(k) at 0x4000 + 4k, {Q[15:0], I[15:0]}

SAT, GAP, REFUSED and, in releases 1.4 and 1.5, OVERRUN are sticky. A write of 1 to a
sticky bit clears it. An event in the same core cycle as the clear sets the bit
again. The sticky bits and the counters are cleared by the core reset only.

OVERRUN (releases 1.4 and 1.5) is set by the off-phase starts that the Block
protocol section names, in the same core cycle as REFUSED. A STATUS write with
wstrb[1] set clears every bit of 8 to 11 that it writes as 1, all in one core
cycle, so OVERRUN keeps the rules above cycle for cycle. A write of 1 to bit 10
alone can leave OVERRUN set without REFUSED, and a write of 1 to bit 11 alone
leaves REFUSED as it is. In releases 1.0 to 1.3 and 1.6 bit 11 reads 0 and a
write to it is ignored.

SAT_UNITS (release 1.1 and later) tells which unit clamped. Each bit is set by
its unit's saturation flag, and the OR of the same eight flags sets STATUS.SAT,
so a cycle that sets SAT sets at least one SAT_UNITS bit, and the other way
round. Which clamp counts for which unit is given in the specification. The
bits are sticky in the same way as SAT. A write of 1 to a bit in wdata[7:0]
clears it if wstrb[0] is set, and a write with wstrb[0] clear changes nothing.
An event in the core cycle in which the clear acts sets the bit again, and only
the core reset clears the bits. SAT_UNITS and STATUS.SAT are cleared
independently: a write to either register never clears the other one, whatever
its other data bits hold. Firmware tells the releases apart by ID, so it need
not probe 0x0020. Firmware written for release 1.0 sees only the new ID and
OKAY instead of SLVERR at 0x0020.

ID[3:0] is the metal revision field of release 1.3 and later. It reads 0 in a
base layout, and each fix made in the metal and via layers alone raises it by
one, so firmware can tell such a fix from its base by ID alone.
ID[31:4] names the function of the base and is fixed in its base layers, so a
metal fix can't change it, even when the fix adds function. Firmware takes the
function from ID[31:4] and the metal revision from ID[3:0], and a later revision
keeps the changes of the earlier ones. Release 1.5 is a new base, 0x0CDE012,
with the function of release 1.4 and the slave's change that the Resets
section gives, and its field reads 0 again. Release 1.6, the 1 GHz grade with
the same change to the slave, reads 0x0CDE0130 and has the function of release
1.1. OVERRUN is present when ID[31:4] is 0x0CDE011 and ID[3:0] is 1 or more, or
when ID[31:4] is 0x0CDE012. Firmware that compares all 32 bits of ID with
0x0CDE0110 takes release 1.4 for an unknown engine and must use this rule. In
releases 1.0 to 1.2 and 1.6 the four bits are constant 0 in the same way as the
rest of ID.

.. list-table:: Metal revisions of the base 0x0CDE011
   :header-rows: 1

   * - ID[3:0]
     - Release
     - Change
   * - 0
     - 1.3
     - the base layout with spare cells, the function of release 1.1
   * - 1
     - 1.4
     - STATUS[11] OVERRUN

Access rules
~~~~~~~~~~~~

Every access gets OKAY except these, which get SLVERR and change nothing:

* an address that is not in the table, or not word aligned;
* a write to ID, ACCEPTED or REFUSED_COUNT;
* a write with wstrb other than 4'hF to RESPONSE;
* a write to OVERLAP, SCALE or SHIFT while IDLE is 0;
* a write to OVERLAP whose bits [11:0], merged byte by byte into the old
  value, fall outside 256 to 2,048;
* a read or write of RESPONSE while IDLE is 0 or while the core domain is in
  reset;
* a write to STATUS, or from release 1.1 to SAT_UNITS, while the core domain
  is in reset.

A read of STATUS or SAT_UNITS while the core domain is in reset gets OKAY, and
SAT_UNITS and the sticky bits of STATUS, OVERRUN included, then read 0. While the
core domain is in reset, IDLE reads 1, so writes to OVERLAP, SCALE and SHIFT get
OKAY. In
release 1.0, 0x0020 is not in the table, so every access to it gets SLVERR.

Writes to CTRL, OVERLAP, SCALE and SHIFT honour wstrb byte by byte.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

The slave serves one transaction at a time. When a write (address and data) and
a read are both waiting, the write is served first, and the read returns the value
after the write. A read of RESPONSE and a block-start can't meet on a bank,
because RESPONSE accesses are refused while the engine is not idle. Whether a
RESPONSE access or a block acceptance comes first is decided in the core domain:
the access is executed there and refused if the engine is no longer idle, so a
response word never changes under a block.

A write of OVERLAP, SCALE or SHIFT that gets OKAY while a block is being accepted
in the same few cycles may take effect for that block or only after the next
idle period. Firmware clears ENABLE and waits for IDLE before it changes the
configuration.

An event that sets a sticky bit in the same core cycle as a write-1-to-clear of
that bit leaves it set. This holds for SAT_UNITS as well. A write to SAT_UNITS
clears one core_clk cycle later than a write to STATUS that the slave takes at
the same cfg_clk edge. The testbench needs this relation, because the cycle in
which a clear acts can't be seen at the ports, while both registers are set in
the same cycle. In the same way, a refused start that sets OVERRUN sets REFUSED
in the same core cycle, and a STATUS write of 1 to both bits clears them in the
same core cycle. For every placement of such a start against such a write, the
two bits read the same afterwards: both clear if the start's event comes before
the cycle in which the clear acts, and both set if it comes in that cycle or
later.

Resets
------

core_rst_n and cfg_rst_n may assert at any time. Each pin clears the two capture
flops of its synchronizer at once, and two more flops retime their output, so
every register, handshake end and clock gate of the domain takes the reset on a
clock edge: the domain is in reset from the third rising edge of its clock after
the pin falls, and runs again from the fifth rising edge after the pin rises
(released four cycles after the pin). The AXI outputs alone fall at once with
the pin, as the Interfaces section says.

A core reset alone drops every block in flight, holds in_accept, out_valid and
out_start low, and clears the sticky bits, SAT_UNITS, the counters and the data
path's configuration copies. The engine is idle after it, so the copies load
from the registers on the first edge after the reset ends, and the blocks after
it run with the settings that the registers show. STATUS.CORE_RESET reads 1 and
RESPONSE accesses and writes to STATUS and SAT_UNITS get SLVERR until it ends.
An AXI access that is waiting for the core domain when the core domain takes
the reset ends with SLVERR. One that the core domain acted on before ends with
OKAY, or with SLVERR if the reset falls in the one cycle between a write's
issue and the cfg_clk edge that sees its acknowledge (the write is then done).
The response memory keeps its contents. A block-start sampled at the fourth
rising edge after the pin rises, or later, is accepted if ENABLE is set, and one
sampled earlier is ignored and not counted.

A cfg reset alone returns CTRL, OVERLAP, SCALE and SHIFT to their reset values,
which clears ENABLE, so blocks in flight finish with the configuration they
started with and no new block is accepted. Until the engine has been idle once
after the reset, every block-start is refused even if ENABLE is set again: the
copies load from the registers only while idle, and a block accepted before
that would run with settings that the registers no longer show. If S is the
cycle of the last accepted in_start, block-starts are accepted again from
S + 24,578, or, if the engine was idle, as soon as ENABLE is set again.

The AXI slave accepts no transfer while cfg_rst_n or its synchronized copy is
low, and drops any response it had not yet given. In releases 1.5 and 1.6 a
write or a RESPONSE read acts at the second rising cfg_clk edge after its
handshake, where its access rules are also judged. If cfg_rst_n fell
before the handshake, the ready had already fallen at the pins, and the domain
is in reset at that edge, so the transfer never acts. A master that keeps its
valids through the reset completes the transfer once after it. A transfer that
completed at the pins acts if cfg_rst_n is still high at the first rising
cfg_clk edge after its handshake, and doesn't act if the pin falls before that
edge. Releases 1.0 to 1.4 act at the edge after the one that raises the
readies, whether or not the pins completed the handshake there, so a write or
RESPONSE read that cfg_rst_n withdrew in the core_clk cycle before that edge
still acts in them.

The handshake with the core domain is cleared at both ends, and the core end
acts on no request while the cfg reset is applied, so a request cleared at one
end first is never taken for a new one. The first AXI access in the first
cfg_clk cycle after the reset ends is served normally. The sticky bits,
SAT_UNITS and the counters live in the core domain, so a cfg reset alone
leaves them as they are, OVERRUN included. A start refused
while the engine waits to be idle after the reset sets REFUSED but not OVERRUN,
whether or not ENABLE has been set again, and an off-phase start once the engine
has been idle and has accepted a block again sets both.

The 1 GHz grade
---------------

Release 1.2, the 1 GHz grade, has the ports, registers, access rules, block
protocol and resets of release 1.1 as given above, and release 1.6 those of
release 1.1 with the slave's change of release 1.5 and ID 0x0CDE0130. Only the
following differ.

.. list-table:: Figures of the 1 GHz grade
   :header-rows: 1

   * - Figure
     - Releases 1.0 and 1.1
     - 1 GHz grade
   * - core_clk
     - 850 MHz (1.176 ns)
     - 1,000 MHz (1.000 ns)
   * - cfg_clk, core_clk divided by 2
     - 425 MHz (2.352 ns)
     - 500 MHz (2.000 ns)
   * - latency L (in_start to out_start, less the overlap)
     - 16,489 cycles
     - 16,504 cycles

Every cycle count in this document is in cycles of the grade's own clocks, so
in_accept still pulses two cycles after in_start, a block still counts as in
flight for six frames, and resets still act on the third and fifth edges.
