====================
Fathom-SIC interface
====================

Fathom-SIC has three valid/ready streams on core_clk, a pass-through bus that it only
delays, an AHB-Lite slave on hclk, and scan ports. This document gives what is seen at
every port and register, fully enough to build a testbench from. The algorithm, formats
and schedule behind it are in the Fathom-SIC specification.


Ports
=====

The module header lists the ports in the order of this table. Budgets are the
specification's external delays in the functional mode, counted from the mean clock
arrival at the port registers. An input budget is the time the outside takes before the
pin, and an output budget the time it needs after the pin. Every port is driven by a
BUFx4_ASAP7_75t_L and loaded with 5 fF. In the shift mode every port gets 30% of the
10 ns period.

=================== ===== ===== ========== ================= ==================================================
port                dir   width clock      budget (func)     meaning
=================== ===== ===== ========== ================= ==================================================
``core_clk``        in    1                900 ps period     core clock
``core_rst_n``      in    1     async      none              core reset, active low, sampled by core_clk
``hclk``            in    1                4 ns period       AHB clock, asynchronous to core_clk
``ahb_hresetn``     in    1     hclk       1.8 ns            AHB reset, active low, released synchronously
``mf_data``         in    256   core_clk   in 360 ps         matched-filter beat, one subcarrier
``mf_valid``        in    1     core_clk   in 360 ps         beat offered
``mf_ready``        out   1     core_clk   out 405 ps        beat accepted
``mf_sym_start``    in    1     core_clk   in 360 ps         first beat of a symbol
``mf_slot_start``   in    1     core_clk   in 360 ps         first beat of the first symbol of a slot
``mf_slot_id``      in    2     core_clk   in 360 ps         slot number modulo 4, with ``mf_slot_start``
``gram_data``       in    128   core_clk   in 360 ps         Gram beat
``gram_valid``      in    1     core_clk   in 360 ps         beat offered
``gram_ready``      out   1     core_clk   out 405 ps        beat accepted
``gram_slot_start`` in    1     core_clk   in 360 ps         first beat of a Gram slot
``gram_slot_id``    in    2     core_clk   in 360 ps         slot number modulo 4, with ``gram_slot_start``
``out_data``        out   160   core_clk   out 405 ps        SINR header beat or symbol beat
``out_valid``       out   1     core_clk   out 405 ps        beat offered
``out_ready``       in    1     core_clk   in 360 ps         beat accepted
``out_header``      out   1     core_clk   out 405 ps        beat is an RB's SINR header
``out_last``        out   1     core_clk   out 405 ps        beat is the symbol's last
``pt_in_data``      in    512   core_clk   in 315 ps         neighbour's bus, west edge
``pt_in_valid``     in    1     core_clk   in 315 ps         neighbour's valid, west edge
``pt_out_data``     out   512   core_clk   out 315 ps        the bus two cycles later, east edge
``pt_out_valid``    out   1     core_clk   out 315 ps        the valid two cycles later, east edge
``ahb_hsel``        in    1     hclk       in 1.8 ns         AHB select
``ahb_haddr``       in    12    hclk       in 1.8 ns         AHB address
``ahb_htrans``      in    2     hclk       in 1.8 ns         AHB transfer type
``ahb_hwrite``      in    1     hclk       in 1.8 ns         AHB write
``ahb_hsize``       in    3     hclk       in 1.8 ns         AHB size
``ahb_hwdata``      in    32    hclk       in 1.8 ns         AHB write data
``ahb_hready``      in    1     hclk       in 1.8 ns         AHB bus ready
``ahb_hrdata``      out   32    hclk       out 1.8 ns        AHB read data
``ahb_hreadyout``   out   1     hclk       out 1.8 ns        always 1
``ahb_hresp``       out   1     hclk       out 1.8 ns        always 0 (OKAY)
``scan_en``         in    1     both       30% of period     scan enable, clock-gate test enable
``scan_mode``       in    1     both       30% of period     test mode, bypasses the reset synchronizer
``scan_in``         in    8     per chain  30% of period     chain inputs, 0 to 6 core_clk, 7 hclk
``scan_out``        out   8     per chain  30% of period     chain outputs, 0 in the RTL
=================== ===== ===== ========== ================= ==================================================

In the ECO revision the stream budgets tighten to 450 ps on every stream input
(``mf_*``, ``gram_*``, ``out_ready``) and 495 ps on every stream output, and the
``out_*`` pins move to the lower east edge. Pass-through and AHB budgets are unchanged.

Every stream port is registered at the pin. Data, valid and flags go into a skid
register on inputs, and the output stream leaves from a register. ``mf_ready`` and
``gram_ready`` come from the skid registers and ``out_valid`` from the output register,
each ANDed with the core's synchronized reset. None is 1 while the core is in reset, and
all three change only just after a rising core_clk edge.


Streams
=======

A transfer happens on a rising core_clk edge at which valid and ready are both 1. The
sender must hold data and flags stable with valid until the transfer. The design accepts
a beat whenever ready is 1 and does not look at data while valid is 0. On the output,
``out_valid`` stays 1 and ``out_data``, ``out_header`` and ``out_last`` stay unchanged
until the beat is taken. ``out_data``, ``out_header`` and ``out_last`` carry meaning only
while ``out_valid`` is 1.

Matched-filter stream
---------------------

One beat is one subcarrier of eight layers. A symbol is 192 beats, subcarriers 0 to 191
in order.

==================== =========================================================
bits of ``mf_data``  content
==================== =========================================================
[32k+15 : 32k]       layer k (0 to 7), I, 16-bit two's complement, code / 2^12
[32k+31 : 32k+16]    layer k, Q, same format
==================== =========================================================

``mf_sym_start`` is 1 on subcarrier 0 of every symbol. ``mf_slot_start`` is 1 on
subcarrier 0 of the first symbol of a slot, together with ``mf_sym_start``, and
``mf_slot_id`` then carries the slot's number modulo 4. The Gram stream numbers its slots
the same way, so that a symbol slot and its Gram slot have the same number.

The input holds two symbol banks. A beat is written to the bank being filled, and after
192 beats that bank waits for processing. While both banks hold a symbol, the input
takes up to two more beats into its skid register and then holds ``mf_ready`` at 0 until
processing releases a bank. At full rate it takes one beat a cycle. The input also holds
``mf_ready`` at 0 while its stream is two slots ahead of the Gram stream (see Slot
pairing after a core reset).

Framing follows a beat counter that resets to 0 and wraps after 192 beats:

* a beat with ``mf_sym_start`` while the count is not 0 restarts the symbol at
  subcarrier 0 in the same bank and sets ERROR bit 0,
* a beat without ``mf_sym_start`` while the count is 0 is taken as subcarrier 0 of a new
  symbol and sets ERROR bit 0,
* ``mf_slot_start`` is read only on the beat that starts a symbol, by either rule.
  Elsewhere it is ignored.

The rules are applied when a beat is written to a bank, which can be a symbol time after
its transfer while both banks are full, and ERROR bit 0 is set then.

Gram stream
-----------

A Gram slot is 16 RBs of 17 beats, 272 beats in all, RB 0 to 15 in order.
``gram_slot_start`` is 1 on the first beat, the header of RB 0, and ``gram_slot_id``
then carries the slot's number modulo 4.

Beat 0 of an RB is its header:

====================== =================================================
bits of ``gram_data``  content
====================== =================================================
[15:0]                 noise variance s of the RB, unsigned, code / 2^15
[127:16]               ignored (send 0)
====================== =================================================

Beats 1 to 16 are matrix words w = 0 to 15. Word w holds row ``w >> 1`` and columns
``4*(w & 1) + c`` for c = 0 to 3:

====================== ================================================
bits of ``gram_data``  content
====================== ================================================
[32c+15 : 32c]         entry c, I, 16-bit two's complement, code / 2^12
[32c+31 : 32c+16]      entry c, Q, same format
====================== ================================================

The whole Hermitian 8x8 matrix is sent, both triangles. The lanes cancel with all 64
entries as sent, while the engine reads only the lower triangle and the real part of the
diagonal. The design does not check that the matrix is Hermitian.

The first Gram slot after a core reset goes to buffer 0, and each slot start after that
to the other buffer. A buffer is held for the symbols of its slot until the next symbol
slot starts, so the Gram stream can run at most one slot ahead. The loader counts the
beats at its port, and while the next beat would start a slot in a buffer still held,
``gram_ready`` is 0, so that beat is not transferred until the symbol stream starts its
next slot. Within a slot ``gram_ready`` can also fall while the inversion engine or the
lanes read the same matrix macro.

Framing follows the loader's position in the slot, which starts at the header of RB 0
after a core reset:

* a beat at the header position of RB 0 without ``gram_slot_start`` is taken as the
  start of a new slot, in the other buffer as usual, and sets ERROR bit 1,
* a beat with ``gram_slot_start`` at any other position restarts the current slot at
  the header of RB 0 in the same buffer, clears the buffer's RBs, and sets ERROR bit 1.

A restart waits in the loader, with ``gram_ready`` at 0 once its skid register is full,
while the engine and the lanes start no new RB. It is taken once the engine has
finished the RB that it was inverting and the lanes have finished the RB that they were
reading, and only then are the buffer's RBs cleared and rewritten. After a restart the
stream stays paired with the symbol slots. RBs that the engine finished before the
restart was taken keep their inverses from the interrupted words, and every other RB is
inverted from the new words. The lanes start an RB only while its Gram words and its
inverse are both valid. When the restart hits the slot that the lanes process, every RB
that they read before it is taken is cancelled with the interrupted words and every RB
after it with the new words, each with its own inverse as above.

Slot pairing after a core reset
-------------------------------

A core reset loses whatever the buffers held, while the sources keep running. The
matched-filter source is then usually inside a slot, and the Gram source may be a slot
ahead (its next slot was loaded before the reset) or up to two slots behind (it was late
while the symbol banks filled). So after a core reset each input discards its beats up
to its first slot start: a beat with ``mf_sym_start`` and ``mf_slot_start`` both 1, and
a beat with ``gram_slot_start``. Each then holds that beat until the other has reached
its own, and the two slot numbers decide.

The design keeps the streams within these bounds while it runs. The Gram buffers hold
the Gram stream at most one slot ahead (see Gram stream). The matched-filter input holds
``mf_ready`` at 0 while the symbol slot starts that it has taken since the pair was kept
exceed the Gram slot starts taken by two, until the next Gram slot starts. Such a hold
comes only with a late Gram slot, while the lanes wait for it anyway. The first slot
numbers after a core reset therefore differ by -2 to +1, which two bits tell apart:

======================================= ===============================================
Gram number minus symbol number, mod 4  outcome
======================================= ===============================================
0                                       both slots are kept and processed as a pair
1 (Gram a slot ahead)                   the symbol slot is dropped
2 (Gram two slots behind)               the Gram slot is dropped
3 (Gram a slot behind)                  the Gram slot is dropped
======================================= ===============================================

A dropped slot is taken and discarded up to its stream's next slot start, with no
output, and the numbers are compared again there. Every drop sets ERROR bit 3. Beats
discarded before the first slot start or in a dropped slot are not checked for framing,
so they set neither ERROR bit 0 nor bit 1. Once a
pair is kept, the streams are paired in order until the next core reset, and the slot
numbers are no longer read. The check is made after a core reset only, because in
normal running the Gram stream works a slot ahead of the symbols, and its slot start
cannot wait for the next symbol slot to arrive.

While an input discards beats it takes one a cycle. While it holds its first slot start
it takes one more beat into its skid register and then holds its ready at 0.

Output stream
-------------

Per RB b = 0 to 15 of a symbol, one header beat goes out, then 12 symbol beats for
subcarriers 12b to 12b + 11 in order. A symbol gives 208 beats.

Header beat, ``out_header`` = 1:

===================== ====================================================
bits of ``out_data``  content
===================== ====================================================
[16k+15 : 16k]        SINR of layer k, unsigned, linear SINR = code / 2^4,
                      saturating at 0xFFFF
[131:128]             RB index b
[136:132]             symbol index within the slot (0 to 31)
[159:137]             0
===================== ====================================================

Symbol beat, ``out_header`` = 0:

===================== =============================================================
bits of ``out_data``  content
===================== =============================================================
[20k+9 : 20k]         layer k, I of the unbiased estimate, 10-bit two's complement,
                      code / 2^8, range [-2, 2)
[20k+19 : 20k+10]     layer k, Q, same format
===================== =============================================================

``out_last`` is 1 on the symbol beat of subcarrier 191 and 0 on every other beat.

The output holds one pass of four symbol beats and one header. While ``out_ready`` is 0
the beat on the port waits. Processing of the third sweep waits in turn when the next
pass has no room, so no beat is lost, and the symbol rate falls to what the receiver
takes.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` repeat ``pt_in_data`` and ``pt_in_valid`` two
core_clk cycles later, bit for bit in the same order. Bit i enters and leaves at the same
height on the west and east edges. The design does not look at the bus. Its two stages
are the neighbour's pipeline stages and are never removed or added.


Registers
=========

The AHB-Lite slave has zero wait states. ``ahb_hreadyout`` is always 1 and ``ahb_hresp``
always 0 (OKAY). An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1, and the write or read is done in the following data phase. A
write takes effect at the clock edge that ends its data phase. ``ahb_hrdata`` shows the
register of the last address phase seen with ``ahb_hready`` at 1, so it carries meaning
only in the data phase of a read. A read whose address phase is the data phase of a write
to the same register returns the written value.

* Only word accesses (``ahb_hsize`` = 3'b010) write. A write of another size is ignored
  and still answered OKAY.
* A read of any size returns the whole word.
* ``ahb_haddr[1:0]`` are ignored.
* Unmapped addresses read 0 and ignore writes. Writes to read-only registers are
  ignored.
* Bits outside the fields below read 0 and ignore writes.

====== =========== ======== ============ ==================================================
offset name        access   reset        fields
====== =========== ======== ============ ==================================================
0x000  ID          RO       0x0F51_0001  design identity
0x004  CTRL        RW       0x0000_0E00  [0] v_fix, [12:8] syms_per_slot
0x008  MOD         RW       0x0000_0000  [2k+1:2k] modulation of layer k
0x00C  V_INIT      RW       0x0000_8000  [15:0] v of the first slot after a core reset
0x010  V_MIN       RW       0x0000_0040  [15:0] lower clamp of v
0x014  S_MIN       RW       0x0000_0010  [15:0] lower clamp of s
0x018  MU_MIN      RW       0x0000_0800  [15:0] lower clamp of mu
0x020  STATUS      RO       0x0000_0000  [0] configured, [1] busy
0x024  SYM_COUNT   RO       0x0000_0000  [31:0] symbols sent since core reset
0x028  SLOT_COUNT  RO       0x0000_0000  [31:0] slots started since core reset
0x02C  ERROR       RO, W1C  0x0000_0000  [0] mf framing, [1] Gram framing, [2] slot length,
                                         [3] slot pairing
====== =========== ======== ============ ==================================================

Field meanings:

* CTRL.v_fix = 1 makes every inversion use V_INIT as v. CTRL.syms_per_slot is the
  number of symbols in a slot, 1 to 31. A written 0 reads back as 0, and the core takes
  it as 1.
* MOD field k is 0 for QPSK, 1 for 16-QAM, 2 for 64-QAM and 3 for 256-QAM.
* V_INIT, V_MIN, S_MIN and MU_MIN are unsigned, code / 2^15. MU_MIN = 0x0800 is 1/16.
  V_INIT also serves every slot while v_fix is 1, and the slot after a slot of one
  symbol. After a slot shorter than syms_per_slot, the next slot keeps the v of the
  last slot that reached its count.
* STATUS.configured is 1 once the core has taken a configuration since its reset.
  STATUS.busy is 1 from the time a complete symbol is in the input until two cycles
  after its third sweep has been issued, also while the symbol waits for its inverse, a
  configuration or room in the output, and it is 0 for at least one cycle between
  symbols.
* SYM_COUNT counts symbols whose last output beat was taken, and SLOT_COUNT the slots
  that the core started. Both count from 0 after a core reset and wrap.
* ERROR bits are sticky. Bit 0 is set by mf framing (a symbol start missing or early),
  bit 1 by Gram framing (a slot start missing or early), and bit 2 by a slot whose symbol
  count differs from syms_per_slot. A slot that is too short sets bit 2 when the next
  slot starts, and a slot that is too long sets it when its first extra symbol starts.
  Bit 3 is set by every slot that the pairing after a core reset drops.
  Writing 1 clears a bit, and writing 0 leaves it.


Crossings
=========

Configuration
-------------

CTRL, MOD, V_INIT, V_MIN, S_MIN and MU_MIN (86 bits together) cross to core_clk as one
word with a toggle request and acknowledge. The hclk side starts a transfer:

* after every write to one of these registers,
* after its own reset,
* when the core asks for one after a core reset.

A write made while a transfer is in flight goes with the next transfer, so the newest
values always arrive. The word lands in a pending register in core_clk within 10 hclk
cycles of the write's data phase. After an AHB reset the hclk side waits 8 hclk cycles
before its first transfer, which then carries the newest values, also within 10 cycles
of the release. The word becomes active when the core starts a slot, or at once while
the core has no active configuration since its reset. A slot therefore runs with one
configuration from its start to its end.

The core inverts nothing before it has an active configuration. After a core reset it
asks for one, which arrives within about 10 hclk cycles if hclk runs and
``ahb_hresetn`` is high. The request is a level that the core reset sets and that stays
until the word is taken, so hclk sees it after a reset of any legal length, also one of
two core_clk cycles between two hclk edges. The word therefore arrives long before the
first symbol after the reset is complete (192 beats, at least 173 ns), and the first
slot runs with the programmed values. While the AHB side is held in reset, a core that
was reset stalls before its first RB and resumes when the configuration arrives.

The inversion of a slot runs during the last symbol of the slot before it, with that
slot's active configuration. So v_fix, V_INIT, V_MIN, S_MIN and MU_MIN written for slot
k take effect at the inversion of slot k+1, while MOD and syms_per_slot take effect in
slot k itself.

Software can rely on one rule. A configuration written before the first beat of a slot's
first symbol is taken is active for that slot. A write after that beat applies from that
slot or the next, and the order is free. The first slot after a core reset is the
exception for V_INIT, V_MIN, S_MIN, MU_MIN and v_fix: it is inverted with the values of
the first configuration word that the core takes after its reset, which the core asks
for at once.

Status
------

STATUS, SYM_COUNT, SLOT_COUNT and the ERROR set bits return to hclk by the same kind of
handshake, repeated continuously. A read returns values at most 20 hclk cycles old.
While the core is in reset no status is sent, so the registers keep the last status from
before the reset. They show the core's reset state (STATUS, SYM_COUNT and SLOT_COUNT 0)
within 20 hclk cycles after the core leaves reset. Error events between two status
transfers are collected in core_clk, and the hclk side ORs them into ERROR, so no event
is lost while the core runs. A core reset clears the events collected in core_clk and can
withdraw a status transfer in flight, so error events of the last 20 hclk cycles before a
core reset can be lost.


Resets
======

At power-up both resets must be low together for at least four hclk cycles, so that
both sides of each crossing start from known states. After that each reset can be
asserted alone, in mid-traffic. No port accepts or offers a transfer while the logic
behind it is in reset.

Core reset
----------

``core_rst_n`` may change at any time. Two flip-flops on core_clk sample it, and a third
register behind them holds the core's reset, so the core enters reset at the third rising
edge at which the pin is low and leaves it at the third rising edge at which the pin is high (one edge
later if the pin changes within the first flop's setup window). The stream handshakes are
gated by this registered reset alone, so a neighbour that keeps running sees them change
only at core_clk edges.

A pulse on ``core_rst_n`` must be low for at least two core_clk periods plus the first
flop's setup and hold window, 1.8 ns and some tens of picoseconds at the specified clock.
The core then sees at least two reset cycles, one for every edge at which the pin was low.
A shorter pulse may be missed or give a single reset cycle.

A core reset alone returns every core_clk register to reset, except the two pass-through
stages. Both symbol banks and the
output queue are emptied, the Gram and inverse buffers are marked empty, and the next
Gram slot goes to buffer 0. Symbols, Gram slots and output beats in flight are lost,
and the first slots of both streams are paired by number. The
register file keeps its values, but the counts and STATUS that the core returns start
again from 0, and ERROR keeps its bits. After the release the core asks for the
configuration. It produces nothing until the configuration has arrived, and the first
slot is inverted with V_INIT.

AHB reset
---------

``ahb_hresetn`` is released synchronously to hclk. An AHB reset alone returns every
register to its reset value, clears ERROR and the status copies, and sends the reset
configuration to the core. There it becomes active at the next slot start, or at once
if the core has none. The core keeps processing, and the status copies are refilled by
the next status transfer. Error events that reach the hclk side while ``ahb_hresetn`` is
low are lost.

Outputs during and after reset
------------------------------

=================== ==================================== ================================== ==========================
output              during core reset                    first cycle after core reset       during and after AHB reset
=================== ==================================== ================================== ==========================
``mf_ready``        0 from the third low edge            1                                  unchanged
``gram_ready``      0 from the third low edge            1                                  unchanged
``out_valid``       0 from the third low edge            0, until the first beat is ready   unchanged
``out_header``      0 from the third low edge            0                                  unchanged
``out_last``        0 from the third low edge            0                                  unchanged
``out_data``        no meaning                           no meaning                         unchanged
``pt_out_valid``    ``pt_in_valid`` two cycles late      ``pt_in_valid`` two cycles late    unchanged
``pt_out_data``     keeps flowing, two cycles late       keeps flowing                      unchanged
``ahb_hrdata``      unchanged                            unchanged                          ID from the first hclk edge
``ahb_hreadyout``   1                                    1                                  1
``ahb_hresp``       0                                    0                                  0
``scan_out``        0 in the RTL                         0 in the RTL                       0 in the RTL
=================== ==================================== ================================== ==========================

A low edge is a rising core_clk edge at which ``core_rst_n`` is low, and "0 from the
third low edge" means 0 just after that edge. Beats that the streams transfer at the
first three low edges are lost with the reset.

The pass-through stages have no reset, so a core reset neither drops nor delays a beat
of the bus. ``pt_out_valid`` follows ``pt_in_valid`` two core_clk cycles late from the
second edge after power-up, and carries no meaning before.

First access after a reset
--------------------------

* After a core reset, ``mf_ready`` and ``gram_ready`` rise after the third core_clk
  edge that follows the rise of ``core_rst_n``, so a beat offered then is taken at the
  fourth edge. Beats before each stream's first slot start are discarded. The first slot
  pair that is kept goes to bank 0 and buffer 0.
* After an AHB reset, an address phase in the first hclk cycle in which
  ``ahb_hresetn`` is 1 is taken, and its data phase completes as usual. A write to a
  configuration register then lands before the first transfer, which carries it, so the
  written value wins.


Where requests meet
===================

================================================ ===========================================================
case                                             outcome
================================================ ===========================================================
W1C write of an ERROR bit in the cycle in which  the bit stays set
the core's status sets it
W1C write of an ERROR bit that is 0              no effect
configuration written during a transfer          the next transfer carries the newest values
configuration written while the core runs a slot active from the next slot start, never within the slot
configuration arriving as a slot starts          applies to that slot or the next, the order is free
write to ID, STATUS, SYM_COUNT or SLOT_COUNT     ignored
a Gram slot start while its buffer is held       the beat waits with ``gram_ready`` at 0 until the symbol
                                                 stream starts the next slot
``mf_sym_start`` in mid-symbol                   the symbol restarts at subcarrier 0 in the same bank, ERROR
                                                 bit 0 is set
a beat without ``mf_sym_start`` at count 0       taken as subcarrier 0 of a new symbol, ERROR bit 0 is set
``mf_slot_start`` on a beat that starts no       ignored
symbol
``gram_slot_start`` missing at RB 0              a new slot starts in the other buffer, ERROR bit 1 is set
``gram_slot_start`` at any other beat            the slot restarts in the same buffer once the engine and the
                                                 lanes have finished their current RBs, ERROR bit 1 is set
first symbol and Gram slots after a core reset   paired by slot number, see Slot pairing after a core
with different numbers                           reset, ERROR bit 3 is set for every slot dropped
symbol slot start after a core reset before any  the beat waits, and ``mf_ready`` falls, until the Gram
Gram slot start (or the reverse)                 stream reaches its slot start
broadcast, engine and Gram loader on one matrix  broadcast first, then engine, then loader. The loader's
macro in one cycle                               beat waits, ``gram_ready`` falls
slot with fewer or more symbols than             processed as it comes, ERROR bit 2 is set (see ERROR)
syms_per_slot
core reset during an AHB transfer                the AHB transfer completes, its configuration is sent when
                                                 the core asks after its reset
AHB reset during a configuration transfer        the core may take the word in flight once more, and the
                                                 reset values (or newer writes) follow within 10 hclk
                                                 cycles of the release
================================================ ===========================================================


Scan
====

In the shift mode both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1.
``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it. Chains 0 to 6 hold core_clk
flops and chain 7 the hclk flops. ``scan_mode`` = 1 makes the core reset follow the pin
``core_rst_n`` directly. ``scan_en`` also opens every clock gate. In the functional mode
``scan_en`` and ``scan_mode`` are 0.
