Host port
=========

The host port joins the USB bridge to the register bus and to the readout stream. The
bridge interface and the protocol decoder run in ``clk_usb``. Every bridge pin has its
register in the I/O cell. Decoded requests cross to ``clk_dsp`` through a 512-word
dual-clock FIFO, the register-bus master performs them one access at a time, and the
replies come back through a second 512-word FIFO. The decoder takes one request at a
time and reads the next header only once the reply of the previous one has been sent.
Replies and protocol errors are sent between readout packets, never inside one.

.. list-table:: Ports of ``host_port``
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``usb_pin_clk``
     - in
     - 1
     - ``usb_clk`` straight from its pin, for the clock monitor only
   * - ``pin_reset``
     - in
     - 1
     - asynchronous clear of the monitor's count in the ``usb_pin_clk`` clock, asserted
       only while ``rst_usb`` is asserted and never by ``usb_clock_lost`` (a power-up
       reset such as the ULC PLL out of lock)
   * - ``clk_usb``, ``rst_usb``
     - in
     - 1 each
     - URC PLL output and its reset
   * - ``clk_dsp``, ``rst_dsp``
     - in
     - 1 each
     - DSP clock and its reset
   * - ``usb_data``, ``usb_be``
     - inout
     - 32, 4
     - bridge data and byte enables
   * - ``usb_txe_n``, ``usb_rxf_n``
     - in
     - 1 each
     - bridge flags
   * - ``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``
     - out
     - 1 each
     - bridge strobes
   * - ``usb_reset_n``
     - out
     - 1
     - bridge reset, low while BRIDGE_RESET is set
   * - ``usb_pll_lock``
     - in
     - 1
     - URC PLL lock, for the status register
   * - ``usb_clock_lost``
     - out
     - 1
     - ``clk_dsp`` level that must reset both the URC PLL and the USB domain
   * - ``ro_data``, ``ro_last``, ``ro_valid``, ``ro_open``, ``ro_ready``
     - 
     - 32, 1, 1, 1, 1
     - readout stream in ``clk_usb``
   * - ``ro_accepted``
     - out
     - 32
     - readout words the bridge has accepted, as committed (below), modulo 2^32. A USB
       reset does not clear the count.
   * - ``bus_request`` to ``bus_timeout``
     - 
     - 
     - master side of ``regbus_fabric``
   * - ``rb_sel`` to ``rb_err``
     - 
     - 
     - the host port's own register window

``ro_open`` is high while the next word of the readout stream is not the first word of a
packet, and it must fall on the clock after the word with ``ro_last`` is taken. After a
USB reset the stream can resume inside a packet, and ``ro_open`` then keeps replies out of
it. The port takes the stream into a two-word buffer at its boundary, and each word keeps
the ``ro_open`` it was offered with. ``ro_ready`` comes from a register and is low only
while the buffer is full or the USB domain is in reset. The buffer adds one clock to the
readout path.

Bridge cycles
-------------

The bridge is taken to be a 245-style synchronous FIFO. The figures of this section are
assumed and have not been checked against a data sheet.

.. list-table:: Assumed bridge behaviour
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - sampling
     - WR_N, RD_N, OE_N and data are sampled on the rising ``usb_clk`` edge, and data,
       RXF_N and TXE_N are driven so that they are valid at the next rising edge
   * - read
     - the bridge drives the bus from the clock after it samples OE_N low, and a word
       moves at an edge where RD_N and RXF_N are both low
   * - write
     - a word moves at an edge where WR_N and TXE_N are both low
   * - TXE_N
     - can be high for any number of clocks, one included, also in the middle of a burst

The host port asserts OE_N one clock before RD_N, and it leaves one idle clock on the bus
at every change of direction. A burst in one direction ends after 64 words when the other
direction has work. RD_N is asserted only while the receive buffer (64 words) has four
free entries, because up to three words are on their way when the flag is decided. Byte
enables are driven all ones on writes. A received word whose byte enables are not all ones
is passed on as it is and counted in BRIDGE_COUNTS.

The input registers see TXE_N one clock after the edge at which the bridge decided on a
word, so the next word is already on the bus when a refusal is seen. Each word stays in a
16-word transmit buffer until its acceptance has been seen. WR_N is held high for one
clock after every refused word, so the word behind it is never taken at the next edge,
whatever TXE_N is there. Because the hold is needed within the clock that follows the
refusal, WR_N is gated by one LUT after its register and is the only bridge output not
driven straight from a flop. A burst without refusals runs at one word a clock.

The refused word is presented again in the clock after the hold, with WR_N asserted
whether TXE_N is high or low, followed by the words after it. While TXE_N stays high the
writer therefore alternates between the refused word and the held word behind it. At
every edge where WR_N is low the word on the bus is the oldest word not yet accepted,
because the word written at the edge before was either accepted or refused, and a refused
one holds the next word back. A stall that begins with a refused word leaves the first
open clock after it unused or not, depending on the parity of its length. When the last two
stalls were odd and longer than one clock, the refused word is deferred at the next
refusal. It is on the bus in the clock after the hold as usual, but WR_N stays high there
when TXE_N was still high in the clock after the refusal, and the word is then presented
again a clock later. This swaps the two cases for stalls of two clocks or more and leaves a
stall of one clock as it is. A host that drains the bridge in blocks of equal length loses
no open clock after its first two blocks.

.. list-table:: Open clocks left unused after a stall of k clocks that begins with a refusal
   :header-rows: 1
   :widths: 40 30 30

   * - k
     - otherwise
     - last two stalls odd, three or more
   * - 1
     - 1
     - 1
   * - even
     - 0
     - 1
   * - odd, three or more
     - 1
     - 0

The word on the bus at an edge leaves its I/O register before the acceptance of the word
at the edge before is known (I/O timing chapter, USB bridge). Any writer must therefore
guess that acceptance and hold WR_N high where the guess was wrong. The writer guesses
that the word was taken, which is right on most clocks, so it loses the clock after each
refusal. With TXE_N high on each clock independently with probability q, a writer that
loses only these clocks asserts WR_N on 1/(1 + q) of the clocks and moves (1 - q)/(1 + q)
words a clock. For q = 0.33 that is 0.504 words a clock, or 201.5 MB/s at 100.003 MHz, and
no writer does better against such stalls. The writer comes close to that bound, because
two odd stalls of three clocks or more in a row are rare when stalls come at random, and a
deferral costs nothing when the stall is one clock long.

While the bridge holds a request (RXF_N low) during a stall, the writer leaves the bus as
it did before, so readout never holds back a host request. Every clock with WR_N low and
TXE_N high is counted in BRIDGE_COUNTS, so a refused word counts again each time it is
refused during a stall. The transmit buffer's level flag is registered and set at 13 of
its 16 words, counting the words presented and not yet accepted, which keeps the writer
supplied after a stall while the readout stream refills the buffer.

Bridge clock loss
-----------------

A 3-bit count runs on ``usb_pin_clk``, and these three flops are all that the pin clock
drives, which keeps the clock off the global network (clocks chapter). Bit 2 of the count
changes every four bridge clocks and is the toggle that the DSP clock watches. The DSP
clock runs at the same nominal rate, so a toggle on every bridge clock would sit at the
Nyquist rate of its synchronizer. The count is cleared by ``pin_reset`` at power-up
without a synchronizer, because a release close to a pin clock edge costs at most one
wrong count. The DSP-clock monitor asserts ``usb_clock_lost`` when the toggle has not
changed for 100 clocks (1 µs). It is released once 16 toggle changes have been seen
without a stall, and it stays low during a DSP reset.

Bit 0 of the count changes on every bridge clock and is watched in ``clk_usb``, the PLL
copy of the bridge clock, which can keep running after the bridge clock stops while the
flags it samples stay frozen. A change reaches the bridge interface three clocks after
the edge that made it, so the first sample without a change shows that the edge after the
one handled three clocks earlier never came. The interface then stops every strobe and
freezes the received words and the accepted count at that edge. The stall reaches the
monitor four clocks later, so the frozen count has reached the acquisition manager, and
the monitor asserts ``usb_clock_lost`` within three DSP clocks more.

Received words and the accepted count are committed two clocks after the edge that moved
them, so the frozen count holds exactly the words the bridge took, and the words dropped
by the USB reset that follows are words that never moved. The readout stream resumes at
the first word the bridge did not take, and the host sees it continue without a gap or a
repeat.

USB reset
---------

The same commit holds for a USB reset while the bridge clock runs, which a software
request or a loss of lock starts. The software request is brought into ``clk_usb`` through
a synchronizer and asserts ``rst_usb`` on a ``clk_usb`` edge, and only a loss of lock or
``usb_clock_lost`` asserts it between two edges (clocks chapter). WR_N, the data drivers,
the TXE_N input register, the record of the word last written and the accepted count have
no reset. They take their power-up values from the configuration. When ``rst_usb`` is
asserted, the direction logic falls back to IDLE at once, and the write strobe's register,
which takes ``rst_usb`` as a synchronous input, stops WR_N on the next ``clk_usb`` edge.
The path from the reset to that register is timed with ``clk_usb``, so the strobe never
samples the direction logic while the reset is still clearing it. The bridge therefore sees
WR_N change only at its own edges, and the word of the clock in which the reset was
asserted is either taken and counted or not taken at all. The acceptance of that word is
seen at that edge, enters the count one clock later and is committed two clocks after
that, so every acceptance reaches ``ro_accepted`` within five clocks of the assertion.
``rst_usb`` lasts at least eight clocks (clocks chapter), and the acquisition manager takes
the steps of the count during the reset as well. A stall reloads the commit pipeline from
the committed count, so acceptances read from frozen flags are dropped before a reset could
let them through. A clock loss asserts the reset four clocks after the stall has stopped
every strobe, so WR_N is already high when the reset arrives between two edges.
The toggle must reach its first ``clk_usb`` flop within one clock of the edge that
made it (at most 8 ns from the ``usb_pin_clk`` edge, and after the hold time of the
``clk_usb`` edge at the pin), which the placement must meet. The PLL phase θ of the I/O
timing chapter, read from each routed run, leaves that margin.

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - unknown opcode
     - packet 0xEE with the offending word's tag and count 1, then the word itself. The
       next word is read as a header.
   * - read with count 65535
     - refused as a protocol error, because its reply count would not fit in 16 bits
   * - count 0
     - no access, a reply with status 0
   * - address bits 31:24 not zero
     - the access completes with a bus error and does not reach the bus. An incrementing
       request moves into that range at the word that crosses bit 24.
   * - bus error
     - status bit 0 set, bits 31:16 give the index of the first failed word. The rest of
       the request is still performed. A read that times out or finds no unit returns 0
       for that word.
   * - request while the DSP domain is in reset
     - answered by the USB side with a bus error at word 0. A read reply carries count
       words of 0 before the status.
   * - DSP reset during a request
     - the reply is completed from the USB side with 0 words and a bus error at word 0,
       whatever part of the request had completed
   * - USB reset during a request
     - the request is dropped without a reply. An access already on the bus completes.
       The host must discard its outstanding request and flush the bridge, and the first
       word after the reset is read as a header.

A forwarded reply starts once its first words are buffered (the whole reply up to 256
words), so a reply seldom holds the bridge while the register bus is still reading.

Register-bus fabric
-------------------

``regbus_fabric`` decodes the window of the address on the clock of ``bus_request`` and
strobes the unit's select on the next one. The register stage passes it on to the unit's
``rb_sel`` a clock later and returns the unit's ``rb_ack``, data and error a clock after
the unit gives them. The fabric registers them and ends the access on the following
clock. Without an acknowledge it ends the access with an error on the 256th clock after
its select, so an acknowledge later than the 252nd clock after the unit's ``rb_sel`` is
lost to the time-out. A unit whose ``unit_down`` is high (its clock domain in reset) is
not selected and the access ends with an error at once, also when the unit goes down
during the access. An address outside every window ends with an error. The unit indexes
are given in ``rtl/host/regbus_units.svh``. Neighbouring windows of one unit share a
register stage (the four capture windows, the four correction windows, both triggers
with the combiner, and the acquisition manager with the directory), so their indexes
must follow one another.

The acknowledge delay is counted in DSP clocks from ``rb_sel`` to ``rb_ack`` at the unit
port.

.. list-table::
   :header-rows: 1
   :widths: 10 24 32 34

   * - Index
     - Window
     - Unit
     - Acknowledge delay
   * - 0
     - 0x000000
     - housekeeping
     - 1
   * - 1
     - 0x000100
     - converter SPI
     - 1
   * - 2
     - 0x000200
     - stage CRCs
     - 2
   * - 3 to 6
     - 0x001000 + 0x100·s
     - slice capture s
     - 3
   * - 7 to 10
     - 0x002000 + 0x100·s
     - slice correction s
     - 4
   * - 11
     - 0x003000
     - cascade
     - 1
   * - 12, 13
     - 0x004000, 0x004100
     - trigger A, trigger B
     - 1
   * - 14
     - 0x004200
     - trigger combiner
     - 1
   * - 15
     - 0x005000
     - acquisition manager and SDRAM controller
     - 1
   * - 16
     - 0x005800 (2,048 words)
     - record directory
     - 4, or 6 for word 1 of an entry, plus the clocks in which the record engine
       uses the directory
   * - 17
     - 0x006000
     - host port
     - 1
   * - 18 to 21
     - 0x010000 + 0x4000·s
     - linearity lookup s
     - table read 5, table write 3, an access that fails 2
   * - 22 to 25
     - 0x020000 + 0x1000·s
     - histogram s
     - bin read 4, any other access 2

Host port registers
-------------------

The window is 0x006000. Counters are cleared by a DSP reset. The fields of
PROTOCOL_ERRORS and BRIDGE_COUNTS are counted in ``clk_usb``, saturate at 65535, are
cleared by a USB reset and reach the register within a few clocks.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - STATUS
     - R
     - 0
     - bit 0 LINK_UP (both crossings out of reset), bit 1 CLOCK_LOST, bit 2 PLL_LOCK,
       bit 3 BRIDGE_RESET
   * - 0x01
     - CLOCK_LOSSES
     - R
     - 0
     - times ``usb_clock_lost`` was asserted
   * - 0x02
     - REQUESTS
     - R
     - 0
     - requests completed by the register-bus master
   * - 0x03
     - BUS_ERRORS
     - R
     - 0
     - accesses that ended with an error
   * - 0x04
     - BUS_TIMEOUTS
     - R
     - 0
     - accesses ended by the 256-clock time-out
   * - 0x05
     - ERROR_ADDRESS
     - R
     - 0
     - word address of the last access that ended with an error
   * - 0x06
     - PROTOCOL_ERRORS
     - R
     - 0
     - bits 15:0 protocol error packets, bits 31:16 requests cut by a DSP reset
   * - 0x07
     - BRIDGE_COUNTS
     - R
     - 0
     - bits 15:0 clocks with WR_N low and TXE_N high, bits 31:16 received words with
       byte enables not all ones
   * - 0x08
     - CONTROL
     - RW
     - 0
     - bit 0 BRIDGE_RESET, drives ``usb_reset_n`` low while set

Writes to the read-only registers are acknowledged and ignored. Offsets above 0x08 are
acknowledged with an error.

Verification
------------

``make host-test`` runs a self-checking testbench of ``host_port`` and ``regbus_fabric``
in Icarus with a bridge model of the behaviour above, 26 unit models with random latency
and a readout source that rewinds to the accepted count after a USB reset. The bridge
clock runs 0.3 % slow against the DSP clock, and ``clk_usb`` keeps running when the bridge
clock stops, as the URC PLL can. A second testbench drives ``usb_bridge`` alone with a
bridge that takes a word wherever WR_N and TXE_N are low at its edge, and a stream source
that rewinds to the committed count when a USB reset ends. Every word the bridge takes must
be the next word of the stream, so a word lost, repeated or taken out of order fails it,
and the committed count must equal the words taken at the end of every reset. It runs
every TXE_N pattern of 10 clocks once after a stall of two clocks and once after one of
three, 1,000 random stalls of 1 to 4 clocks with host requests, and a USB reset asserted
1, 5 or 9 ns after each of the 8 edges from the start of every 6-clock pattern, then counts
the open clocks left unused by the stall patterns of the rate cases and by TXE_N high on
a third of the clocks at random. The first testbench forms the resets as the top level
does, and it fails when the bridge's direction or pointers change between two ``clk_usb``
edges while WR_N is low, or when the accepted count changes off an edge.
``tests/unit/host/usb_reset_check.py``, run by ``make host-test``, elaborates the top
level with Yosys and fails unless only the PLL lock outputs and ``usb_clock_lost`` reach
the asynchronous set of the registers in ``clk_usb``. ``make host-mutants`` plants ten
faults in copies of the host port for the first testbench, five in copies of the bridge
for the second and one in a copy of the top level for the reset check, and each check
must fail on each of its own. ``make host-ooc`` places the host port and the fabric with one
register per unit on the committed pins, seed 1, with both clocks constrained to 133 MHz,
and fails unless both pass. ``clk_usb`` is taken there straight from the ``usb_clk`` pin,
without the PLL. The figures for seeds 2 and 3 come from the same placement with only the
seed changed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - writes and reads, both opcodes each, count 0, every window
     - pass
   * - unknown opcode, unmapped offset and window, time-out, unit down, address beyond
       24 bits
     - pass, status and error index as specified
   * - readout with random TXE_N stalls of 2 to 12 clocks, 2,774 words
     - pass, every word in order at the host
   * - bridge clock stopped for 3 µs during a write burst, PLL clock running
     - pass, no word lost
   * - bridge clock stopped for 3 µs during readout, while WR_N and TXE_N are low, PLL
       clock running
     - pass, the stream resumes at exactly the first word the bridge did not take (no word
       lost or repeated), one clock loss counted
   * - USB reset alone during a 300-word write, then a request on the first clock
     - pass, and the readout stream resumes at exactly the word the host has reached
   * - USB reset requested 1 ns after a bridge edge that moved a readout word, with WR_N
       still low for the next edge
     - pass, the reset reaches the bridge on a ``clk_usb`` edge, and the stream resumes at
       exactly the first word the bridge did not take
   * - bridge direction, pointers and accepted count watched through the whole run
     - pass, none changes between two ``clk_usb`` edges while WR_N is low
   * - DSP reset during a 120-word read, a request during the reset, one after it
     - pass
   * - readout and 12 write and read-back requests with random TXE_N pulses (20 % of
       clocks start one, half of them one clock long, the rest 2 to 5), 2,386 words
       (commit a9bba2e)
     - pass, every word in order at the host, accepted count and received words equal
       to the words sent, 1,165 refusals counted in BRIDGE_COUNTS as seen at the bridge
   * - planted faults: no replay after a refusal, no stall detection, no commit delay,
       freeze one edge early, acceptances on their way dropped by a USB reset, WR_N
       released by the asynchronous reset, no hold of WR_N after a refusal, received words
       committed a clock early, no time-out, no padding of a cut reply
     - each caught
   * - bridge testbench (commit a9bba2e), 2,048 TXE_N patterns, 1,000 random stalls with
       requests, 1,536 USB resets
     - pass, 25,795 words taken on 30,752 open clocks in the patterns, every word in order
       and the committed count equal to the words taken at the end of every reset
   * - bridge testbench (commit a9bba2e), open clocks unused per stall pattern
     - TXE_N open 5 of 16: 2 of 501 (at the first two stalls). Open 512 of 1,024: 1 of
       1,025. Stalls of 3 clocks: 2 of 601. Stalls of 2 clocks: 0 of 601, and of 1 clock
       100 of 601, one at each stall. High on 33 % of the clocks at random: 3,341 of
       13,319, where the bound of Bridge cycles leaves about 3,300
   * - bridge testbench planted faults: no replay after a refusal, the send pointer not
       advanced past a word presented during a stall, a deferred word not held back, a
       deferred word not presented again, acceptances on their way dropped by a USB reset
     - each caught
   * - USB reset check of the top level (commit a9bba2e), and of a copy with the software
       request back on the asynchronous set
     - pass, only ``host.usb_clock_lost``, ``main_pll.LOCK`` and ``usb_pll.LOCK`` reach it.
       The copy fails on ``lock_age`` in ``clk_dsp`` and the housekeeping request
   * - placement at 133 MHz, ``clk_usb``, seeds 1, 2 and 3
     - 139.39, 132.38 and 133.30 MHz, seed 2 short of 133 MHz
   * - placement at 133 MHz, ``clk_dsp``, seeds 1, 2 and 3
     - 138.24, 132.73 and 137.65 MHz, seed 2 short of 133 MHz
   * - placement at 133 MHz, commit aa896a9, ``clk_usb`` and ``clk_dsp``, seeds 1, 2 and 3
     - 140.98, 137.12 and 143.43 MHz, and 139.37, 145.69 and 144.45 MHz
   * - placement at 133 MHz, commit 91caad9, ``clk_usb`` and ``clk_dsp``, seeds 1, 2 and 3
     - 132.54, 141.58 and 131.35 MHz, and 141.10, 144.65 and 148.48 MHz, ``clk_usb`` short
       of 133 MHz on seeds 1 and 3

The placement figures are from ``make host-ooc`` on commit 061ba1a and from nextpnr
runs with seeds 2 and 3 on its netlist. On seed 2 the ``clk_usb`` path runs from the
burst count through the direction choice to the OE_N register in its I/O cell, with
5.07 ns of its 7.55 ns in routing, and the ``clk_dsp`` path from the register-bus
master's address through the window decode. Neither path was changed with the commit
rule. The earlier netlist gave 135.9, 143.2 and 140.8 MHz for ``clk_usb`` and 140.2,
145.8 and 138.0 MHz for ``clk_dsp``. The figures of commit aa896a9 are from
``runs/2026-12-21-m-bridge-writer``, where its ``clk_usb`` path on seeds 1 and 2 runs from
the reply FIFO's block RAM output to its holding register. On commit 91caad9 (``make
host-ooc`` and seeds 2 and 3 on its netlist) the ``clk_usb`` path of seeds 1 and 3 is the
same, the block RAM's 5.05 ns from clock to output and 2.50 or 2.57 ns of routing to
``reply_held`` in the protocol decoder. The bridge writer's paths are shorter there.

The testbench does not cover the bridge I/O timing, a real URC PLL, or the host port
inside the whole image.
