Verification
============

The image is verified against the bit-exact model at three levels: the model's own tests,
a smoke testbench per unit and a self-checking top-level testbench. The top-level
testbench drives the real ``ellesmere_top`` through models of the converters, the SDRAM
and the bridge, configures it over the host protocol and compares the records and stage
CRCs word for word with the model. The model tests and the top-level testbench are written
from this manual, independently of the code they check. A test that fails stays in and is
listed as a miss.

Model tests
-----------

The model's tests are in ``tests/model`` and run with pytest (``make model-test``). They
check the model against the formulas and rules of this manual, not against itself:

* rounding and saturation helpers at their boundaries
* word packing, lane order and the four rotations of the training pattern on each lane
* the identity lookup, and histogram bins with base, width, saturation and all lanes
  counted
* merge and correction FIR against a direct evaluation of the formulas
* the cascade at every ratio against a direct evaluation, the support half-width D_R and
  the first and last valid outputs of a segment
* each trigger mode, the combiner rules, holdoff and the external trigger formula
* record framing, sample pairing by absolute index, valid length and the suspect rule
* CRC-32 against known vectors (the bytes "123456789" give 0xCBF43926) and the stage
  windows
* the decimation response and interleave spur figures against their targets

The record-ring protocol models in ``model/ring`` are run by ``make model`` outside CI.

Unit testbenches
----------------

Each RTL area has smoke tests in ``tests/unit/<area>``, written with the unit, that check
it against the model or the formulas on random input. They
include a one-sided reset of ``async_fifo`` in mid-traffic with unrelated clocks, the
lookup's host access rules and the histogram's A, A and A, B, A patterns, all ten ratios of
the cascade, and the SDRAM controller against a simple memory model.

Top-level testbench
-------------------

The testbench in ``tests/tb`` runs in Verilator. A committed script generates each case's
stimulus, runs the simulation, parses the packets received by the bridge model and
compares the records, headers and CRCs with the model. A mismatch prints the first
differing word and its index. ``make tb-sim`` runs the short set in CI and ends with the
line ``N passed, N failed``. ``make tb-full`` runs the full set. None of the cases has
run against the top level yet.

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 8 16

   * - Case
     - Stimulus and check
     - Covers
     - Set
     - Status
   * - ``r8``, ``r16``, ``r4096``
     - Short records at R = 8, 16 and 4,096, equal to the model's.
     - data path
     - short
     - written
   * - ``ratio_change``
     - A ratio change between records. Both records equal the model's, and no output of the
       old ratio appears in the new record.
     - flush
     - short
     - written
   * - ``phase_a``, ``phase_b``
     - The same stimulus under two slice clock phase and drift settings. Records,
       timestamps and CRCs are identical and equal the model's.
     - R2
     - short
     - written
   * - ``overrange``
     - Records over a stimulus with scattered converter overrange flags. Every record's
       overrange flag follows the samples of its valid outputs.
     - overrange flag
     - short
     - written
   * - ``sync_window``
     - A SYNC phase that starts inside one converter's window, calibration, and rejoin at
       the correct alignment.
     - R1
     - full
     - written
   * - ``slip``
     - A converter loses one data-clock cycle after calibration. The slice faults,
       passes the SYNC probe and rejoins aligned by its marker.
     - C1
     - full
     - written
   * - ``clock_stop_300ns``, ``clock_stop_2us``, ``clock_stop_1ms``
     - Slice clock stops mid-record. Each is flagged within 10 µs, the record closes with
       the fault flag and a valid length whose data equal the model's, and the slice
       rejoins without reconfiguration.
     - R4
     - full
     - written
   * - ``short_stop_20ns``
     - A 20 ns stop. The valid length ends at good_ts, and records beyond it are flagged
       suspect.
     - C2
     - full
     - written
   * - ``usb_stop``
     - The bridge clock stops mid-readout and returns. The USB reset is raised, no unread
       word is freed or lost, and readout resumes at the first word not accepted.
     - R5, C4
     - full
     - written
   * - ``memory_reset``
     - A memory reset with one record in readout and one unread. Both are reported lost,
       and the next record is captured at ring address 0 and read correctly.
     - R6
     - full
     - written
   * - ``reset_slice``, ``reset_dsp``, ``reset_memory``, ``reset_usb``
     - The reset of each domain alone in mid-traffic, then an access in the first cycle
       after the reset ends. Nothing is lost, duplicated or hung.
     - R3
     - full
     - written
   * - ``histogram``
     - Histogram hits A, A and A, B, A, and a bin preset near full.
     - R9
     - full
     - written
   * - ``timestamp_wrap``
     - TS_PRESET near a 32-bit boundary, so timestamp carries cross the word halves.
     - R10
     - full
     - written
   * - ``external_trigger``
     - External trigger edges at all phases against the DSP clock. The trigger sample is
       within one output at R = 8.
     - R12
     - full
     - written
   * - ``range_change_trigger``
     - External trigger numbering before and after a restart of all four converters.
     - C3
     - full
     - written
   * - ``crc_repeat``
     - Stage CRCs over several windows of a periodic pattern. Every window gives the
       model's signature.
     - C5
     - full
     - written
   * - none
     - Rejoin with the worst lane skew, word phase and drift.
     - R11
     - full
     - not written yet
   * - none
     - Records at every one of the ten ratios.
     - R13
     - full
     - not written yet
   * - none
     - The conflict cases of the interface chapter: lookup write while the path runs, SPI
       start while busy, histogram read while counting, coefficient swap during a stream,
       both triggers at once, ratio change during a record, stop during post-trigger and
       memory reset during readout.
     - interface
     - short
     - not written yet

CI
--

``.ci/run`` installs what it uses and runs ``make test``, which is meant to finish in
about 20 minutes. It contains:

* ``rtl-lint`` and the lint target of each area, Verilator lint of the design
* ``model-test``, ``model-check`` and ``model-selftest``, the model's tests and a check
  that the generated coefficient files equal a fresh generation
* ``pins-check`` and ``pins-probe``, the constraints file against the device database
  with its own tests, and a placement probe of the I/O primitives on their pins
* the unit testbenches of each area (``capture-test``, ``dsp-test``, ``units-test``,
  ``acq-test``, ``host-test``) and their mutant runs, which plant bugs in copies of the
  RTL and must see each one caught
* ``doc-check`` and ``doc-check-selftest``, all files of this manual parsed with no
  warning, and planted faults in a copy rejected
* ``tb-selftest`` and ``tb-sim``, the testbench models against each other and the short
  top-level cases

Synthesis of the whole design and packing for the device (``rtl-synth``, ``rtl-pack``)
are meant to run in CI as well but are not in ``make test`` yet. Neither are the
planted-bug runs drawn by ``scripts/mutants.py`` from its fixed list of operators, one
of them in the constraints or flow settings.

Release runs
------------

A release is built from a clean checkout with ``make release``, outside CI. It needs all
of these:

* place and route on the committed seed and three others (``make pnr-seeds``), each
  clock met at its stated rate with hold, on the committed seed and at least one other,
  all four reported, with no allow-fail or allow-unconstrained option
* each clock crossing of the clocks chapter within its routed delay bound
* full-length Verilator runs (``make tb-full``) showing the stated rates
* at least 90 % line coverage of the RTL by the testbench
* the smoke case passing on the synthesized netlist
* a short four-state run in Icarus with no unknown control output after reset
* each port on its pin with its I/O standard
* the bitstream packed
* the record-ring protocol models (``make model``)

Each run that decides something is recorded in ``runs/`` with its figures, failed runs
included, together with the fix that followed.
