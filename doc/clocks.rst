Clocks and resets
=================

Clocks
------

The DSP and memory clocks come from the ULC PLL, fed by the 100 MHz reference on site C2,
with its VCO at 500 MHz. The slice clocks come from each converter's data clock and share
the reference of the sampling clock, so their frequency equals the DSP clock's and only
their phase wanders. The USB clock comes from the bridge and is unrelated to the others.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 14 28

   * - Clock
     - Source
     - MHz
     - Reset
     - Drives
   * - ``clk_dsp``
     - ULC PLL CLKOP
     - 100
     - ``rst_dsp``
     - everything after the capture FIFOs, the register bus, SPI, housekeeping
   * - ``clk_mem``
     - ULC PLL CLKOS
     - 125
     - ``rst_mem``
     - SDRAM controller and its I/O registers
   * - ``clk_mem_pin``
     - ULC PLL CLKOS2, phase set by the SDRAM budget
     - 125
     - none
     - the ODDRX1F that forms ``sdram_clk``
   * - ``clk_usb``
     - ``usb_clk`` through the URC PLL, fed back from its own global network
     - 100
     - ``rst_usb``
     - host port, readout FIFO read side, bridge I/O registers
   * - ``usb_clk`` (pin)
     - bridge, site A24, ahead of the PLL
     - 100
     - none
     - the 3-bit count of the USB clock monitor only
   * - ``eclk_slice[s]``
     - ``adc{s}_dclk`` through ECLKSYNCB
     - 200
     - none
     - the slice's IDDRX2F inputs
   * - ``clk_slice[s]``
     - CLKDIVF, divide by 2
     - 100
     - ``rst_slice[s]``
     - capture, training, word alignment, capture FIFO write side

Each clock is constrained at its stated rate and must meet timing at that rate,
hold included. No path inside one clock is excepted. ``scripts/pnr_summary.py`` fails a
routed run in which a clock was timed at another rate, or in which a PLL output, computed
from the reference rate and the dividers of the routed netlist, differs from the rate of
the clock it drives.

Global clock network
~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 gives a clock net that drives fabric inputs, block RAM and multiplier clocks
included, only globals 0 to 7, and leaves any further such net on general routing.
Seven clocks of the image drive the fabric (``clk_dsp``, ``clk_mem``, ``clk_usb`` and the
four slice clocks), and ``clk_mem_pin`` takes a global as well, so all eight are in use.
The ``usb_clk`` pin clock drives only the three flops of the USB clock monitor's count, so
that nextpnr does not promote it. The URC PLL takes its feedback from the ``clk_usb``
global network through two LUTs and needs no global of its own (bridge section of the I/O
timing chapter). ``scripts/pnr_summary.py`` fails a run in which any promoted clock net is
not routed on a global.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously
through a two-flop reset bridge in its own clock. The software USB reset is asserted on a
``clk_usb`` edge instead (below).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Asserted by
     - Clears
   * - ``rst_dsp``
     - ULC PLL out of lock, housekeeping software reset
     - all registers in the DSP clock, including the register bus, the cascade, the
       triggers, the record engine and the directory
   * - ``rst_mem``
     - ULC PLL out of lock, housekeeping software reset
     - the memory side of the acquisition manager. The SDRAM command sequencer takes it
       through a two-flop synchronizer, closes the open rows, keeps refreshing and runs
       the SDRAM initialization again without the power-up wait
   * - ``rst_mem_power``
     - ULC PLL out of lock
     - the SDRAM command sequencer and the SDRAM pin registers, which then run the full
       power-up sequence
   * - ``rst_usb``
     - ULC or URC PLL out of lock, USB clock monitor time-out, housekeeping software
       reset through a synchronizer in ``clk_usb``
     - the host port and the bridge I/O registers
   * - ``rst_slice[s]``
     - a fault of slice s, ``rst_dsp``, housekeeping software reset
     - training, word alignment and the capture FIFO write side of slice s

Reset distribution
~~~~~~~~~~~~~~~~~~

Every unit takes its own registered copy of its domain's reset from the top level, so
that no single reset register has loads all over the die. ``rst_dsp`` has 14 copies: the
register-bus fabric, the capture unit, each of the four lookup units, the DSP block, the
triggers, the stage CRCs, the converter SPI, housekeeping, the host port, the acquisition
manager and the register of the ``usb_reset_n`` pin. ``rst_mem`` has one copy for the
acquisition manager and one for the write side of its readout FIFO, ``rst_mem_power`` one
for the SDRAM command sequencer and one for the SDRAM pin registers, and ``rst_usb`` one
for the acquisition manager and one for the host port. Each copy is set asynchronously
together with its reset bridge and released one clock after the bridge, so all units leave reset
on the same clock. After the ULC PLL locks, the units leave reset after the third DSP
clock, and housekeeping's software reset requests are accepted only after the eighth.
Housekeeping registers each request and clears it on the first clock after lock, so a
request left over from before the loss of lock is gone five clocks before the gate opens.
A new request needs a register write, which can start only once the units have left
reset and then takes at least four clocks on the bus and the eight clocks of the
request delay, so no request made after lock is lost to the gate. Inside a unit,
sub-blocks keep further local copies.

``rst_usb`` is released through an eight-stage bridge, so it lasts at least eight
``clk_usb`` clocks. The bridge acceptances still on their way when it is asserted reach
the acquisition manager's count within seven clocks (host port chapter), while the
host port and the readout are still held. Only a loss of lock and the clock monitor's
time-out set this bridge asynchronously. The software request is registered in
``clk_dsp``, passes a two-flop synchronizer and sets every stage on a ``clk_usb`` edge,
and the two copies follow on the next edge. The reset net of the host port is then a
``clk_usb`` path that every routed run times, and the bridge strobes and the registers that
record them never see a software reset between two edges.

Every dual-clock FIFO and handshake resets as a unit. A reset on either side is asserted
on both sides at once, both pointers or toggle states clear together, and neither side
accepts a transfer until both are out of reset. A reset of one side alone therefore
leaves no Gray pointer jump and no phantom transfer. Fault checks that watch a crossing
stay masked until both sides are out of reset.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What the other domains see
   * - ``rst_slice[s]``
     - The DSP side sees capture FIFO s empty and slice s faulted. The aligned stream is
       invalid, the cascade holds and flushes, and the open record is closed with the
       fault flag. The other slices stay aligned, and timestamps keep counting. Capture
       registers of slice s that live in its slice clock answer with an error. Memory
       and USB see nothing else.
   * - ``rst_dsp``
     - The slice domains are reset with the DSP domain, so the capture FIFOs are cleared
       on both sides and the lane results of training are lost. The host trains the
       slices again. After the release, numbering starts again at TS_PRESET on the first
       aligned marker of slice 0. The memory side sees its write FIFO cleared and its
       ring pointers restart by handshake, and it keeps refreshing. The directory
       restarts at sequence number 0, so records still in the SDRAM are no longer
       reachable. The USB side sees its request and reply FIFOs cleared and answers each
       request that arrives during the reset with a bus error at word 0. A readout
       packet in progress is completed with zero words.
   * - ``rst_mem``
     - The SDRAM is initialized again and its contents are lost. The DSP side sees its
       write FIFO cleared, drops outputs until the controller is ready, marks all records
       not fully read as lost and restarts the ring pointers by handshake. Registers of
       the SDRAM controller answer with an error. The USB side sees the readout FIFO
       cleared, and a readout packet in progress is completed with zero words.
   * - ``rst_usb``
     - The bridge outputs go idle. RD_N and OE_N rise at once, and WR_N rises and the
       data are released on the first ``clk_usb`` edge of the reset. The DSP side sees
       its request and reply FIFOs cleared. An access already on the register bus
       completes, and its reply is dropped. The readout FIFO is cleared, and the
       acquisition manager rewinds the stream to the first word the bridge did not take,
       so no word is lost or sent twice (see USB clock loss in the faults chapter).
       Acquisition goes on and stops only if the ring fills.

No port accepts a transfer while the logic behind it is in reset. A FIFO's write port
shows full and its read port shows empty, the register bus answers with an error, the
host port drives no bridge strobe, the readout stream offers no word and the SDRAM
controller issues no command other than its initialization. WR_N is held to the clock
edge: it stops on the first ``clk_usb`` edge after ``rst_usb`` is asserted, because the
bridge samples it only at its own edges, and a strobe released between two could be
taken or not without the image knowing. The word of that clock is counted if the bridge
takes it. A transfer may be offered in the first cycle after a reset ends. It is then
either accepted or held off by the same full, empty or error indication, and it is never
lost or duplicated.

Clock crossings
---------------

The crossings are listed here with their synchronizers and the routed delay bound that
is checked on the placed and routed design. The bound is the smaller of the two clock
periods. It keeps the bits of a Gray-coded pointer or count within one step of each
other, and it lets held handshake data settle before the request passes its
synchronizer. The check (``scripts/cdc_bounds.py``) takes the worst routed path of each
pair of clocks from the router's report. Inputs from pins that no clock launches have no
bound.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 10 22

   * - No.
     - Crossing
     - Count
     - Synchronizer
     - Bound
     - Routed worst case
   * - X1
     - slice s to DSP, capture FIFO write pointer
     - 4
     - ``async_fifo``, Gray pointer, two flops
     - 10 ns
     - from the place-and-route run
   * - X2
     - DSP to slice s, capture FIFO read pointer
     - 4
     - ``async_fifo``, Gray pointer, two flops
     - 10 ns
     - from the place-and-route run
   * - X3
     - slice s and DSP, capture FIFO reset and peer status
     - 4
     - ``async_fifo`` reset bridges and ``cdc_sync``
     - 10 ns
     - from the place-and-route run
   * - X4
     - slice s to DSP, single-bit status
     - 4
     - ``cdc_sync``
     - 10 ns
     - from the place-and-route run
   * - X5
     - slice s to DSP, tick-interval counts and other multi-bit status
     - 4
     - ``cdc_handshake``
     - 10 ns
     - from the place-and-route run
   * - X6
     - DSP to slice s, training start
     - 4
     - ``cdc_pulse``
     - 10 ns
     - from the place-and-route run
   * - X7
     - slice s clock activity to the DSP clock monitor
     - 4
     - Gray-coded count or toggle, ``cdc_sync``
     - 10 ns
     - from the place-and-route run
   * - X8
     - DSP fault logic to ``rst_slice[s]``
     - 4
     - ``reset_bridge``
     - 10 ns
     - from the place-and-route run
   * - X9
     - DSP to memory, write data and commands
     - 1
     - ``async_fifo``, Gray pointers
     - 8 ns
     - from the place-and-route run
   * - X10
     - memory to DSP, written pointer and status
     - 1
     - Gray code or ``cdc_handshake``
     - 8 ns
     - from the place-and-route run
   * - X11
     - DSP and memory, ring restart after a memory reset
     - 1
     - ``cdc_handshake``
     - 8 ns
     - from the place-and-route run
   * - X12
     - memory to USB, readout data
     - 1
     - ``async_fifo``, Gray pointers
     - 8 ns
     - from the place-and-route run
   * - X13
     - USB to the acquisition manager, accepted-word count
     - 1
     - Gray code or ``cdc_handshake``
     - 8 ns
     - from the place-and-route run
   * - X14
     - USB to DSP, register requests
     - 1
     - ``async_fifo``, Gray pointers
     - 10 ns
     - from the place-and-route run
   * - X15
     - DSP to USB, register replies
     - 1
     - ``async_fifo``, Gray pointers
     - 10 ns
     - from the place-and-route run
   * - X16
     - ``usb_clk`` pin toggle to the DSP clock monitor
     - 1
     - bit 2 of the pin clock's count, changing every four bridge clocks, ``cdc_sync``,
       time-out
     - 10 ns
     - from the place-and-route run
   * - X17
     - DSP time-out to ``rst_usb`` and the URC PLL reset
     - 1
     - asynchronous set of the USB reset bridge, PLL reset input
     - 10 ns
     - from the place-and-route run
   * - X18
     - ``tick_in`` pin to DSP
     - 1
     - ``cdc_sync``
     - none
     - not applicable
   * - X19
     - ``trig_in`` pin to DSP
     - 1
     - IDDRX1F in ``clk_dsp``, then ``cdc_sync`` on both samples
     - none
     - not applicable
   * - X20
     - housekeeping software resets to the memory, USB and slice domains
     - 6
     - ``reset_bridge``, and for USB a ``clk_dsp`` register, ``cdc_sync`` and a synchronous
       set of the USB reset bridge, checked by ``make host-test``
     - 8 ns to memory, 10 ns to the others
     - from the place-and-route run
   * - X21
     - ULC and URC PLL lock to the DSP, memory, memory power-up and USB resets
     - 4
     - ``reset_bridge``
     - none, the lock outputs are asynchronous
     - not applicable
   * - X22
     - DSP and memory, SDRAM controller registers
     - 1
     - ``cdc_handshake``
     - 8 ns
     - from the place-and-route run
   * - X23
     - slice s to DSP, lane delay, eye width and bit rotation found by training
     - 4
     - none, the values are static outside training and are read only once training
       has finished
     - 10 ns
     - from the place-and-route run
   * - X24
     - ULC PLL lock (power-up reset) to the USB clock monitor's 3-bit count in the
       ``usb_clk`` pin clock
     - 1
     - none, an asynchronous clear whose release near a pin clock edge costs at most one
       wrong count
     - none
     - not applicable
   * - X25
     - bit 0 of the pin clock's count to its first flop in ``clk_usb``
     - 1
     - two-flop synchronizer, watched for a missing change
     - 8 ns, and after the hold time of the ``clk_usb`` edge at the pin
     - 8 ns bound checked on every routed run by ``scripts/pnr_summary.py``, 1.06 ns in
       the run of commit 10c9c73 (seed 1); hold side not checked
   * - X26
     - DSP to slice s, bit phase setting of the word assembly
     - 4
     - ``cdc_sync``, a level that changes at most once a launch period and only while the
       slice is not aligned
     - 10 ns
     - not yet checked in a routed run
   * - X27
     - ULC and URC PLL lock to the housekeeping STATUS register in ``clk_dsp``
     - 2
     - ``cdc_sync``
     - none, the lock outputs are asynchronous
     - not applicable. The housekeeping unit test checks that a lock change is not read
       in the clock in which it occurs
   * - X28
     - DSP to memory, record directory block RAM, written by the record engine and the
       suspect walk, read by the reader
     - 1
     - none on the data. The close token (X9) reaches the reader only after the entry is
       written. The walk's busy flag crosses through ``cdc_sync``, and the reader takes
       word 1 of a header only if the flag was low at its last two samples, so a walk
       write and that read lie at least 26 ns apart. The acquisition unit testbench
       checks the spacing of every write and taken read of one address in every test
       (``walk_collision`` sweeps it).
     - 8 ns for the busy flag
     - from the place-and-route run
   * - X29
     - URC PLL lock to the host port STATUS register in ``clk_dsp``
     - 1
     - ``cdc_sync``
     - none, the lock output is asynchronous
     - not applicable, no test changes the lock next to a read

Three clock relations are not crossings of the fabric. The edge clock and the slice
clock meet only inside the IDDRX2F gearing, which ECLKSYNCB and CLKDIVF keep aligned.
``clk_mem_pin`` drives only the ODDRX1F of ``sdram_clk``, whose data inputs are
constant. ``adc_spi_miso`` is captured in ``clk_dsp`` at a fixed phase of the SPI clock
that the image itself generates, and its margin is given by the SPI budget. The memory
clock is related to the DSP clock, but all transfers between them still go through a
FIFO or a handshake.

Replicated registers
--------------------

The image is synthesized with its hierarchy kept (``read_slang --keep-hierarchy`` and
``synth_ecp5 -noflatten`` in ``flow/synth.sh``), so each unit is optimized on its own. On
a flattened design Yosys merged equal registers of different units into one flop whose
loads then spread over the die. Inside a unit, a register that is replicated on purpose is
written as one ``(* keep *) always_ff`` process per copy. An attribute on the variable
does not reach the flip-flops, and equal bits of one process are folded together. The
reset copies above, the register stages of the bus and the units' local copies of the
bus and of their reset and flush registers are written this way.
