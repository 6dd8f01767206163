Acquisition memory
==================

The acquisition manager keeps records in a ring in the SDRAM and reads closed records
out while acquisition goes on. It spans three clocks. The record engine and the ring
bookkeeping run in ``clk_dsp``, the SDRAM controller and the reader in ``clk_mem``, and
the hand-off to the host port in ``clk_usb``. Everything between them passes through
``async_fifo`` and ``cdc_handshake`` instances that reset as a unit, and through one
Gray-coded count.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Module
     - Clock
     - Function
   * - ``acq_record``
     - ``clk_dsp``
     - arming, pre-trigger region, trigger acceptance, post-trigger, closing, directory
       entries, fault and suspect handling, write tokens
   * - ``acq_ring``
     - ``clk_dsp``
     - allocation and release pointers, acceptance count, ring restart and rewind
       answers
   * - ``acq_directory``
     - ``clk_dsp``, ``clk_mem``
     - 128 entries of 16 words in block RAM, written by the engine, read by the reader
       and the register window
   * - ``acq_sdram``
     - ``clk_mem``
     - initialization, refresh, write bursts from the tokens, read bursts for the reader
   * - ``acq_reader``
     - ``clk_mem``
     - packet framing of closed records, rewind and restart
   * - ``acq_memory``
     - ``clk_mem``
     - the controller and the reader together
   * - ``acq_usb``
     - ``clk_usb``
     - ``ro_*`` stream, acceptance count, quiescence
   * - ``acq_manager``
     - all
     - the above, the write FIFO, the readout FIFO and the registers

The units that feed the manager in ``clk_dsp`` lie across the die, so every input from
the DSP path (``out_*``, ``flush``, ``run_*``, ``ratio_log2``, ``overrange``, ``trig_*``,
``fault_slices`` and ``good_ts``) is registered twice at the manager's boundary. All of
them are delayed by the same two clocks, so trigger, fault and flush keep their timing
relative to the output stream. ``lookup_valid`` passes three registers, because
``overrange`` reaches the manager through a register of the top level. ``y_ts`` passes
only the first register, because the engine reads it a clock ahead for the arming index.
The engine also takes the record's ratio from the first register of ``ratio_log2``, because the cascade sets a new ratio a
clock after its flush, and a region that waits through a ratio change takes the ratio of
its new segment when the engine handles the flush (see Stops, flushes and faults). The latencies at the end of this
chapter are taken at the manager's ports and include these registers.

Record engine
-------------

ARM starts the engine, and it takes NUM_RECORDS records, or records until STOP when
NUM_RECORDS is 0. For each record it allocates a region of

::

   S = PRE/2 + POST/2 + 1 + 32 words

at the ring's allocation pointer. The extra word holds the half of a first word when
j_first is odd. The 32 words are the trigger latency margin described below. The region
is allocated only if S words are free and a directory entry is free. Otherwise
acquisition stops and the ring-full flag is set. S is formed from all 32 bits of PRE and
POST, so a region larger than the ring never fits. S is held in a register for a clock
before it is compared with the free space, so a PRE or POST write reaches an allocation a
clock after the register changes. The ring advances its allocation pointer by the region
size that was granted, which is the size that was compared. PRE and POST are held beside
S, and a record keeps the pair that its allocation took for j_first, its last output,
entry words 6 and 8 and the next arming output, so a write while the engine waits reaches
the next region only. A trigger already held for the next region was formed with the
pair of the record before, and it is dropped when the next allocation takes another pair.
The free-entry comparison counts the entry of a closing record from the clock before its
sequence number steps, so the allocation that follows the close sees that entry taken.
An ARM in the clock after a STOP waits a clock, so the free space includes the region
that the STOP returned.

The engine pairs outputs j and j+1 (j even) into one word as they arrive and writes the
words circularly into the region, so the region always holds the newest S words since
arming. An odd output whose even partner was not seen since arming gets a zero lower
half. The first output after arming, or after a flush, opens a segment. A gap or a flush
does not start the region again. The word of an even last output is written with a zero
upper half at the next output instant that passes without an output, or three clocks
after the flush, and the words of the next segment follow it.

A gap in the output index without a flush, which a HOLD of any slice leaves, ends the
segment as a flush does. Every trigger belongs to the segment of its timestamp. A segment
runs from its first y sample to the first y sample Z that a flush drops, or to the first y
sample after a gap, so the samples of a gap belong to the segment before it. The cascade reports the start of every
segment on ``run_start`` with the x timestamp T0 of its first clock (``run_ts``). The
segment's first y sample is T0 + 8 and its first output s = ceil((T0 + 8 + D_R)/R). The
engine has s four clocks after the report reaches it, long before output s leaves the
cascade and before any trigger at or after T0 + 8 comes. Such a trigger is judged against s
wherever it reaches the engine, while the output stream still carries the segment before,
its gap, or nothing after a flush. It is accepted when j_first ≥ s, and its record then
takes its whole length from the new segment. The engine keeps the two latest starts,
because a short segment between two gaps can end before its first output comes, and
judges a trigger against the newest start at or before its timestamp that the stream has
not reached. A trigger of a segment that has ended is judged against that segment
however late it comes (see Triggers after the end of their segment), and one that comes
before the start of its segment is known is judged again at the end of the segment that
took it.

The engine sees a gap in the stream with the first output after it, j0, which is s of
the new segment. Before the trigger the words of the new segment follow those of the
segment before, which stay in the region for its triggers that come later. An open
record of the new segment goes on in the same way. A record accepted in the clock before
output j0 goes on across the gap only when its trigger was judged against the new
segment. An open record of the segment before is closed at the gap with the truncated
flag. Its valid
length counts the outputs written before the gap, and it is 0 when j_first lies in the
gap. The next region is then armed at output j0 + 32, as after a record that ends
normally (see below), and a trigger that reaches the engine while the record closes is
held for it. A segment too short to give any output takes the triggers of its timestamps
in the same way, and a record of it is closed at the next gap with a valid length of 0.

A trigger at timestamp t selects j_trig = floor(t/R), and j_first = j_trig - PRE. It is
accepted if the engine waits for a trigger, j_first lies at or after the first output of
the trigger's segment, and the word of j_first has not been overwritten. In the first
region after ARM, j_first·R must also be at or after the arming timestamp t_arm. The
outputs taken after arming start about D_R samples before t_arm because of the cascade
latency, so the segment alone would admit an earlier j_first, and before the first of
them this bound alone admits a trigger. The engine takes t_arm from ``y_ts`` in the allocation clock
and divides it in the shifter that serves ``good_ts`` after a fault, so ceil(t_arm/R) is
ready in the fourth clock of waiting. A trigger that reaches the engine in the allocation
clock or in the two clocks after it is not accepted. While the stream runs, a software
trigger or a trigger unit event with a timestamp at or after t_arm arrives later than
that. A flush or a fault before the trigger ends this bound, and the new segment's first
output bounds j_first instead. A trigger whose word is already gone, or would be
overwritten before its record closes, is dropped and counted in LATE_TRIGGERS. The check
is made two clocks before the acceptance, and a record that closes at once can take up to
three more words after it, so the check allows for three words. With the 32-word margin a
trigger may arrive up to POST + 58 outputs after output j_trig has been written, which is
at least 580 ns at R = 8. A trigger that arrives after output j_first + PRE + POST - 1
closes the record at once.
Holdoff is applied by the trigger combiner, which sees ``trig_accept`` and
``trig_accept_ts``. A trigger that the engine withdraws (see below) is reported on
``trig_retract``, and the combiner then takes back the holdoff that it had before the
trigger. ``trig_arm`` pulses once per allocated region. The top level takes the
arming timestamp ``trig_arm_ts`` for the combiner from ``y_ts`` delayed by two clocks, to
match the manager's input registers, so it equals the engine's t_arm.

After acceptance the engine writes up to output j_first + PRE + POST - 1 and closes the
record. An even last output is written with a zero upper half, except in a record that a
late trigger closes at its acceptance, whose last word was written before the trigger came
and may hold the next output in its upper half. Closing writes the
16-word directory entry in 16 clocks and then sends the close token, so the reader never
finds a stale entry. The engine then allocates the next region if more records are due.

The next region is armed at output j_first + PRE + POST + 32, so the 32 outputs after a
record belong to no region. This leaves room for the close, which takes up to 20 clocks,
or 20 outputs at R = 8. Writing into the new region starts with that output, and word 9 of
the next record is therefore its region's base plus
(floor(j_first/2) - floor(j_arm/2)) modulo S, where j_arm is the arming output. A trigger
whose j_first is at or after j_arm is accepted even if it arrives before output j_arm,
while the record before is still open or closing. The segment comparison is made two
clocks before the acceptance, so a trigger compared up to the allocation clock of the new
region is judged against j_arm alone, and one with j_first before j_arm is ignored even
if the engine already waits when it would be accepted. The first such trigger is held and
accepted as soon as the engine waits again, and later ones are ignored, as they would be
during a record. A trigger accepted after output j_first + PRE + POST - 1 had been written
closes its record at once and leaves no gap, so the next region starts with the first
output that arrives once the engine waits again. The gap is counted in outputs from the
close, because the outputs of a segment follow one another. The first region after ARM
and the first after a flush start with the first output that arrives, which is not
visible at the ports.

The directory entry follows the interface chapter, with two additions. Word 11 holds the
word address of the region's base and word 12 the region size S, because the record's
words wrap inside its region and the reader needs both. Word 10 is 0, see the open
points below.

Triggers after the end of their segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An external trigger reaches the engine about (116 - EXT_OFFSET)/8 clocks after y passes
its timestamp at R = 8, and EXT_OFFSET may take any value, so a trigger can come long
after the end of its segment. When a segment ends while the engine waits for a trigger,
at the output after a gap or when a flush or a fault is handled, the engine keeps the
segment's window end (the first y sample after the gap, or Z), its ratio, its first
output or arming bound, its last output L, the place of its last word, its fault and the
latest overrange mark. Its words stay in the region, and the next segment's words follow
them. A trigger whose timestamp lies before the window end is judged against that segment
whenever it comes, with the segment's ratio, and takes the record that it would have
taken before the end. The record closes at once. It is complete when all of
j_first to j_first + PRE + POST - 1 lie at or before L, and otherwise truncated with the
valid length min(PRE + POST, L + 1 - j_first), or 0 when j_first lies after L. At a
fault it takes the fault flag, the faulted slices and the valid length of the fault rule
instead of the truncated flag. Word 9 is the place of the word of j_first as that segment
wrote it.

Such a trigger is late, and counted in LATE_TRIGGERS, only when the word of j_first has
been overwritten, as in a running segment. The words of the next segment count towards
the S - 3 words, and outputs that a gap or a flush drops do not, so every trigger that
would have come in time in a running segment comes in time here. The next region is armed
at j0 + 32 after a gap and at the next segment's first output after a flush, or at
j_first + PRE + POST + 32 after a complete record when that lies later. Writing into it
begins once the engine waits again, which can be after that output. The words are then
placed as if writing had begun at the arming output, and a trigger whose j_first lies
from the arming output to the first output written is counted late (known issue F60).

The engine keeps only the segment before the latest end, and only until a trigger is
accepted. A trigger of an earlier segment, or one of the ended segment that comes after
a record of a later segment was accepted, is counted late, although the system model,
which takes triggers in timestamp order, gives it a record (known issue F58). A segment
start that lies before the kept window end comes from a new numbering after a REALIGN, and
the engine then drops the kept segment, so that triggers of the new numbering are not
judged against it. The kept segment is loaded a clock after the end. A trigger that
reaches the acceptance in the clock of the end or the clock after it, or three clocks
after it without being taken by the next segment, passes through the trigger pipeline
again and is judged against the ended segment.

A trigger can also reach the engine before y passes its timestamp, for a positive
EXT_OFFSET, and be accepted while the start of its segment is not yet known. A record
accepted in this way is withdrawn at the end of the segment that took it, when its
timestamp lies at or after the first y sample after the gap or at or after Z at a flush or
a fault. The engine then waits again in the same region, the holdoff is given back, and
the trigger passes through the pipeline again, where it is judged against its own
segment. Triggers that came while the withdrawn record was open were ignored as during
any record, and the segment before the end is not kept (known issue F59).

Stops, flushes and faults
~~~~~~~~~~~~~~~~~~~~~~~~~

A stop before the trigger drops the record and returns its allocation. Its words may
still be on their way to the SDRAM and are then written into space that is free again,
which is harmless because the next region is written after them. A stop after the
trigger closes the record with the truncated flag, and its valid length counts the
outputs from j_first written up to three clocks before the stop, and never more than
PRE + POST. That count follows j_first three clocks late, so a record closed in the first
three clocks after its acceptance stays in FINISH until the count is its own. When none
of the record's outputs was written, word 9 is the address at which the word of j_first
would follow the last word written. It is the region base instead when that word lies S
or more words ahead, or when nothing has been written to the region.

A flush ends the segment at Z, the first y sample that it drops, which is ``y_ts`` + 8 of
the flush clock at the manager's inputs. It also discards the outputs still in the
cascade, so the last output L that reaches the engine comes in the flush clock, 48 outputs
below Z/8 at R = 8. The engine handles a flush 25 clocks after it reaches the engine.
Until then, a trigger is judged against the segment before with that segment's ratio.
One at or after Z is ignored, unless the start of the next segment is known and the
trigger lies in it. It is then accepted against that segment and judged again once the
flush is handled. No output reaches the engine while it waits, because the first output
of the next segment comes 78 clocks after the flush at R = 8 and later at the other
ratios, which the testbench asserts. A trigger that comes after the flush is handled is
judged as described in Triggers after the end of their segment. The tracker of segment
starts and the overrange marks are cleared on the flush itself, and an ARM that comes
while the flush waits is taken when it has been handled.

A record open at the flush, or accepted while it waits, is closed with the truncated flag
when its last output lies beyond L. Its valid length counts the outputs from j_first to L,
min(PRE + POST, L + 1 - j_first), and it is 0 when j_first lies after L. The next region
is armed at the new segment, and the pre-trigger content of the old segment is discarded,
so a trigger of the new segment is accepted only when its j_first lies at or after the
segment's first output and none of its PRE outputs lies before the flush.

A slice fault flushes the cascade a clock after the fault reaches the manager, and the
engine handles the fault with that flush, 26 clocks after the fault. It takes the faulted
slices and ``good_ts`` in the fault's clock. A fault after the trigger, or one that comes
while a trigger accepted before Z waits, closes the record with the fault flag and the
faulted-slice mask. Its valid length follows the fault rule of the faults chapter and is
computed from ``good_ts`` and the reach D_R + 3 of the record's own ratio, and it is at
most PRE + POST and at most the outputs written.

At every fault the engine also walks back over the closed records, newest first, and
sets the suspect flag of each whose last valid output j satisfies
j·R + D_R + 3 > ``good_ts``. The walk starts with the record that the fault finds in
FINISH or DIRECTORY, which closes without the fault flag, and otherwise with the record
before the one the fault closes or before the next one to be allocated. It stops at the
first record that does not reach beyond ``good_ts``. Records that were read out and
released are walked as well, because their entries stay in the directory until a
record 128 sequence numbers later closes. The walk reads an entry only while the
engine's next sequence number lies fewer than 128 ahead of it, and otherwise ends with
the cut bit of STATUS set. At the fault SUSPECT_END and SUSPECT_FIRST are both set one
above the walk's first record, and SUSPECT_FIRST then follows each record that the walk
flags. Each record takes 17 + log2(R) clocks, and the walk waits while FINISH and
DIRECTORY write an entry.

The walk writes word 1 of entries that the reader may be sending from ``clk_mem``, and a
write and a read of one block RAM address from the two clocks give undefined read data.
The reader therefore takes word 1 of a header only if the walk's busy flag, passed
through a two-flop synchronizer, was low at its last two samples. The walk lowers the
flag a clock after its last write and makes its first write at least 15 clocks after
raising it, so the word that is taken was read at least 26 ns after a write of it and
long before the next.

The record's overrange flag is set when a converter flagged overrange on a sample with a
timestamp from j_first·R to (j_first + V)·R - 1, where V is the valid length. The engine
marks each output whose samples carry the flag. Every DSP clock of the lookup stage holds
eight samples of one output, because R is at least 8, and the clock's timestamp selects a
mark at output index modulo 128. A clock counts only when all four slices are valid on
it (``lookup_valid``), because no other clock holds a sample of a valid output.

The cascade marks every output instant on ``out_tick`` with its index, whether the output
is valid or not, and the instants run on through a gap. Each instant clears the mark of
its output, after a valid output has read it. The lookup stage leads the instant of the
same timestamp by about 57 outputs at R = 8 and 20 at R = 4,096, and by fewer than 128 at
every ratio, so the mark is in place when its output arrives. The mark of output j + 128
is set no earlier than the clock in which output j clears the same mark, and then the
setting wins. An output that a gap skips, in the gap or before it with a response that
reaches into it, therefore leaves no mark behind. The marks of the first 18 or more
outputs after a gap are already set when the first of them arrives, so the gap does not
clear the marks as a flush does.

A flush clears all marks, and so do the two clocks after it, which carry the tags of the
last samples that the flush drops. The first tag of the new segment comes a clock later.
After a flush the instants start when the first valid sample reaches the cascade's last
stage, 8 or 9 outputs before the output of the segment's first sample. Every tag of the
segment therefore has its instant, unless the segment begins with a run of valid clocks
too short to give a valid sample there, followed by invalid ones.

Of the marked outputs taken before the trigger is accepted only the latest is kept. The
flag is therefore exact, apart from the short run above, except in a record whose valid
length ends before an output that was written before the acceptance, which happens after
a late trigger or after a fault whose good_ts lies before the acceptance. A marked output
at or after j_first among those then sets the flag even if it lies beyond the valid
length.

Write tokens
~~~~~~~~~~~~

The engine talks to the SDRAM controller only through the write FIFO (512 words of 34
bits in one block RAM). Each entry is a token.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits 33:32
     - Token
     - Meaning
   * - 0
     - DATA
     - bits 31:0 are the next word of the region
   * - 1
     - ADDRESS
     - bits 24:0 set the word address of the next DATA token
   * - 2
     - CLOSE
     - the record is closed, bits 31:0 hold its sequence number
   * - 3
     - (none)
     - sets the unknown-token status bit

An ADDRESS token precedes the first word of each pass through a region. Up to two tokens
a clock enter a four-entry staging queue in front of the FIFO. The same words leave on
``crc_mem_valid``, ``crc_mem_word`` and ``crc_mem_first_index`` (the index of the word's
lower output) for the SDRAM stream CRC.

SDRAM controller
----------------

The two x16 parts form one 32-bit bus at 125 MHz. The word address is {row[12:0],
bank[1:0], column[9:0]}, so a region runs along a row, then through the four banks, then
to the next row. All command, address, mask and data outputs come from registers, and
the read data is taken into a register, so each of them can be placed in its I/O cell.
The part figures below are assumed for a 512 Mb x16 SDR part of speed grade -7 and must
be checked against the chosen part's data sheet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Clocks of 8 ns
     - Source
   * - tRP, tRCD
     - 3
     - assumed (20 ns)
   * - tRAS
     - 6
     - assumed (42 ns)
   * - tRFC
     - 9
     - assumed (66 ns)
   * - tWR
     - 2
     - assumed
   * - tMRD
     - 2
     - assumed
   * - refresh interval
     - 937
     - 7.5 µs, below the 7.8 µs of 8,192 rows in 64 ms
   * - power-up wait
     - 25,000
     - 200 µs, assumed
   * - read latency, command decision to data in the fabric
     - 5
     - output register, CAS 3, input register

At power-up the controller raises CKE, waits 200 µs with NOPs, precharges all banks,
runs 8 auto refreshes and loads the mode register with burst length 8, sequential
bursts, CAS latency 3 and burst writes. Only then does it take tokens and read requests.
No other command is issued during initialization.

The command sequencer, its timers and the pin registers are reset only at power-up, that
is while the main PLL is out of lock. A memory reset reaches the sequencer through a
two-flop synchronizer and clears the token path, the write blocks and the held read
request in step with it, never asynchronously, because they feed the command decode. The
sequencer lets the burst in progress finish, precharges every open bank once tRAS and the
write recovery allow, and keeps refreshing at the refresh interval while the reset is
held. Once the reset is released it runs the 8 auto refreshes and the mode register set
again, without the 200 µs wait, and then reports ready. CKE stays high throughout, so it
never falls with a row open. A memory reset takes about 80 clocks of its own from the
release to ready. A loss of PLL lock stops the memory clock as well, so no row can be
closed then, and the full power-up sequence follows.

Every access is a burst of 8 words at an 8-word aligned column. Writes are assembled
from DATA tokens into 8-word blocks, with the data mask off for the words a block does
not hold, and a block goes out when it is full, when the next word belongs to another
block, or when a CLOSE token is at the head of the FIFO. A CLOSE token retires only once
the write command of the last block ahead of it has been issued, because the reader may
read the record in the next clock. Each bank keeps its row open until a request needs
another row or a refresh is due. The request for the next command is chosen one clock
ahead from the registered requests and the open-row table, and a command that changes
the table leaves the following clock without a command. The reader's read request and
its block are registered once more at the command logic, so the request is seen a
``clk_mem`` clock after the reader raises it. It then stays up for two clocks after its
command is issued, and both fall inside the column wait.

A turn keeps its direction for up to 8 bursts (64 words) while the other side waits.
Reads give way earlier only once the write FIFO holds 128 words. A write follows a read
by at least 12 clocks, so the read data has left the bus, and a read may follow a write
burst at once. A refresh waits for the burst in progress, precharges all banks and runs
with no bank open. The bandwidth and the write FIFO depth are derived in the budgets
chapter, which assumes turns of at least 32 words.

Reader and readout stream
-------------------------

The reader counts close tokens as they retire, so a record is read only after all its
writes have been issued. For each record it sends the header packet (0x90 and the 16
entry words), the data packets (0x91, up to 4,096 words each) and the end packet (0x92
and the CRC-32 of all data words in readout order). The data words start at entry word
9, wrap from the region's end to its base, and number
floor((j_first + valid length - 1)/2) - floor(j_first/2) + 1, or none when the valid
length is 0 or the record is lost. A lost record is sent as its header, with the lost
flag, and its end packet, whose CRC is then 0.

Each readout FIFO word carries two flags besides the data, first word of a packet and
last word of a packet. Framing words are pushed only while no read burst is in flight,
so they keep their place among the SDRAM words. A read burst is requested only while the
readout FIFO has room for the words of the bursts in flight and a margin of 32 words, and
at most three bursts are in flight.

On the USB side a five-word buffer pops the FIFO at up to one word a clock and offers it
on ``ro_valid``. ``ro_open`` is high while the stream stands inside a packet, including
after a rewind into the middle of one. ``ro_valid``, ``ro_open``, ``ro_data`` and
``ro_last`` leave from registers.

FIFO read ports
---------------

The write FIFO and the readout FIFO are built with ``POP_REGISTER`` set. The FIFO takes
the pop into a register beside its block RAM, and only that register drives the RAM's
clock enable and address. The RAM output arrives about 5 ns after the clock, so it feeds
only a register of its own. The consumer's pop also leaves from a register, so the pop
crosses between the two units from register to register. A word therefore reaches the
consumer four clocks after the consumer decided to pop it. The SDRAM controller's token
buffer and the USB side's output buffer each hold five words, which covers the four
clocks in flight and one word on offer, so both still take one word a clock. A pop that
meets an empty FIFO is dropped, and the consumer follows the FIFO's decision from the
same ``rd_empty`` flag. The write side sees a read pointer that moves with the RAM read,
a clock after the read level, so a slot is never written before it has been read.

The directory is read through the block RAM's output registers on both ports for the
same reason. The reader takes the entry word straight from its port, and the suspect
walk and the register window wait a clock longer for a word.

Ring bookkeeping
----------------

``clk_usb`` counts the words the bridge accepted from the steps of ``ro_accepted``. The
count is cleared only by the DSP reset, so it survives every USB reset, and it reaches
``clk_dsp`` as a Gray code that steps by one a clock. ``clk_dsp`` knows the length of each
record's packet stream,

::

   L = 19 + n + ceil(n / 4096)      (n data words, L = 19 for a lost record)

and releases a record's region when the count passes the end of its stream. Space is
therefore freed a whole record at a time, and only for words the bridge accepted. A lost
record frees nothing, because its region went with the old ring. The release pointer is
the end of the released region, and free space is 2^25 minus the distance from the
release pointer to the allocation pointer.

Only ``clk_dsp`` counts acceptances. The reader asks it by handshake where to resume,
and ``clk_dsp`` answers once the count has stood still for 15 clocks with nothing in
flight on the USB side. The answer is a record and an offset into its packet stream. The
reader regenerates that record from its header, drops the words before the offset and
feeds the CRC with every data word, so the end packet is right after a resume in the
middle of the data.

After a ring restart that fills a cut packet, the stream position of the oldest record
lies behind the start of its stream until the fill words are accepted. The offset is
therefore taken as a signed number. The record is not released while it is negative, and a rewind
inside the fill is answered with the number of fill words still owed, which the reader
sends as zeros before the record's stream from its start.

USB reset
~~~~~~~~~

A USB reset clears the readout FIFO on both sides. The reader stops, drops every read
burst that returns while the rewind is due, waits until no burst is in flight, and asks
for the rewind point, which is the first word the bridge did not accept. Words the host
port took and the bridge never accepted are sent again. Acquisition goes on.

The host port commits acceptances during the first clocks of the reset (host port
chapter), so ``clk_usb`` keeps taking the steps of ``ro_accepted`` while the reset lasts
and reports the USB side as quiescent only once the reset has ended. Until then the
count is not trusted, so a rewind point, and the answer to a ring restart after a memory
reset, wait for the USB domain to leave reset. Words taken before the reset and never
accepted are dropped from the record of packet ends, so the packet state of the rewind
point follows the accepted words only.

Memory reset
~~~~~~~~~~~~

A memory reset clears the write FIFO and the readout FIFO and starts the SDRAM
initialization again. ``clk_dsp`` sees the write FIFO go down and ends the acquisition, as
a STOP does. An open record before its trigger is dropped with its region, and one after
its trigger is closed with the lost flag, its valid length counting the outputs written.
The host must ARM again. An ARM that comes before the ring restart is held until it.
Once the SDRAM is initialized the reader asks for a ring restart.
``clk_dsp`` answers when the engine is idle and every word handed to the host port has
been accepted or dropped by a USB reset. Every record not fully accepted becomes lost,
both pointers restart at 0, and the answer carries the first record to send, the offset
in its stream and the number of words that complete the packet the reset cut. The reader
sends those words as zeros, so the framing holds. A record that was already lost keeps
its stream and is resumed after the filled packet. Any other record is sent again from a
new lost header. The first region after the restart has its base at ring address 0.

DSP reset
~~~~~~~~~

A DSP reset empties the directory and clears the ring state, and records still in the
SDRAM can no longer be reached. Each directory entry has a flag in registers that the
reset clears and a write of the entry sets, because clearing the block RAM would take
2,048 clocks. The directory window reads an entry without its flag as zeros, so no closed
entry is seen until new records are written, and the suspect walk ends at such an entry.
The write FIFO goes down, so the reader stops and asks for a ring restart. Words already
in the readout FIFO still go out. ``clk_usb`` knows how many words the packet at its
output still owes, and the restart fills them with zeros. The acceptance count restarts
at 0, and the next record is sequence number 0.

Resets seen by the other domains
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect on the acquisition manager
   * - ``rst_dsp``
     - registers, directory and ring state cleared, write FIFO cleared, the reader
       restarts the ring, the readout FIFO drains, the open packet is filled with zeros
   * - ``rst_mem``
     - SDRAM rows closed and refreshes kept up, SDRAM initialized again without the
       power-up wait, write FIFO and readout FIFO cleared, the acquisition ends, records
       not fully accepted become lost, the ring restarts by handshake at address 0, the
       open packet is filled with zeros
   * - ``rst_usb``
     - readout FIFO cleared, words taken and not accepted are sent again from the first
       unaccepted word, acquisition goes on

Each FIFO reports through its own synchronizers whether both of its sides are out of
reset. The reader holds the write FIFO's state (the ring link) and the readout FIFO's state
in a register, so it reacts to the loss of either link one ``clk_mem`` clock after the
synchronizer shows it. Only the readout FIFO's write enable uses the readout link
directly. The SDRAM controller holds the write FIFO's state in the same way and ends the
write FIFO's epoch, dropping its half-built blocks, one ``clk_mem`` clock after the
synchronizer. It fetches no token while the held state still shows the link down. The
write FIFO's ``clk_dsp`` side is reset by its own copy of ``rst_dsp``, which is released a
clock after ``rst_dsp``.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Clocks
   * - ``trig_valid`` to acceptance (``trig_accept``)
     - 7 ``clk_dsp``
   * - odd output to its word on ``crc_mem_valid``
     - 3 ``clk_dsp``
   * - odd output to its DATA token in the write FIFO
     - 5 ``clk_dsp``
   * - end of the post-trigger region to the close token in the write FIFO
     - 21 to 22 ``clk_dsp``
   * - READ decision to data in the fabric
     - 5 ``clk_mem``
   * - fault to the valid length of the open record
     - 9 ``clk_dsp``
   * - acceptance count in ``clk_dsp`` to the release of a region
     - 3 ``clk_dsp``, after a 2-clock synchronizer and a 2-clock Gray decode, and at
       least 7 between two releases
   * - resume answer after the count stands still
     - 15 ``clk_dsp``

Protocol model
--------------

Before the RTL was written, the record-ring protocol and the controller pipeline were
model-checked in Murphi (rumur, C output compiled with ``gcc -O2 -mcx16``). ``make model``
runs both models and the planted bugs. Idle fields are undefined, so that they do not
multiply the states. A message that a state does not expect is an error in both models.

The ring model (``model/ring/ring.m``) has one rule per event of each side, so every
interleaving of the three clocks is covered, and a crossing is a view that lags its
source by any amount. It holds a ring of 4 words, 2 directory entries, regions of 2
words, a write FIFO and a readout FIFO of 2 entries each, one word in the host port,
sequence numbers modulo 3, and the acceptance count as the number of acceptances not yet
seen by ``clk_dsp``. It models the writer with a pre-trigger region that wraps, the
trigger, the close, a stop before and after the trigger, the SDRAM write queue, the
reader, bridge acceptance, USB resets with rewind, and memory resets with the lost
marking and the ring restart. It checks that no region is allocated over a word that a
record still holds, that no SDRAM write lands on a word that another record holds, that
the reader only reads words of closed records that were written, that the host receives
every record in order with the data last written, and that from every state all closed
records can still be delivered.

The controller model (``model/ring/controller.m``) fires one rule per ``clk_mem`` clock.
Its tables are the return delay line of 5 stages, the readout FIFO credit with a level
that sees pops late, the write block assembler, the close retirement, the open-row table
of one bank and the refresh timer. Bursts are 2 words in the model. It checks that the
readout FIFO never overflows, that words reach it in stream order, that a read never
returns a word whose write was not yet issued, and that a refresh is never postponed by
more than 6 clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Model
     - States
     - Time
     - Result
   * - ring
     - 6,958,077
     - 114 s
     - no error, every closed record deliverable
   * - controller
     - 548,384
     - 10 s
     - no error

What the models found
~~~~~~~~~~~~~~~~~~~~~

Each counterexample changed the protocol as below and is covered by a test in
``tests/unit/acq``.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Counterexample
     - Decision
     - Test
   * - After a ring restart, the end of a lost record released its old region size, and
       the ring was allocated beyond its size.
     - A lost record frees nothing.
     - ``memory_reset`` (release pointer after the lost records)
   * - ``clk_mem`` counted acceptances from the directory and read an entry that
       ``clk_dsp`` had already freed.
     - Only ``clk_dsp`` counts acceptances, and the reader asks it for the rewind point.
     - ``usb_reset``, ``usb_reset_boundary``
   * - A second memory reset while a lost header was read sent that header twice.
     - A record lost before keeps its stream and resumes after the filled packet.
     - ``memory_reset_twice``
   * - A stop before the trigger freed its region while its data was still queued.
     - Accepted as harmless, the ownership check forbids only writes over held words.
     - ``stop_before_trigger``
   * - Two USB resets within the read latency let an old read word through a one-bit
       epoch.
     - No epoch. Returns are dropped while a rewind is due, and the rewind waits until no
       read is in flight.
     - ``usb_reset`` (second reset with reads in flight)

A counterexample also showed that two acceptance counters modulo 8 can alias in the
model, so the model now counts only the acceptances not yet seen by ``clk_dsp``. The
hardware count is 32 bits.

Planted bugs are run on copies in the build folder. Each must be caught with its own
message.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Planted bug
     - Counterexample found
   * - ring: release counted at the hand-off to the host port, not at acceptance
     - after a memory reset and a USB reset, the rewind point lies past the lost header,
       and the host receives an end packet with no header
   * - controller: close retires with a block still unwritten
     - a read returns a word whose write was not yet issued
   * - controller: returns kept while a rewind is due
     - a word reaches the readout FIFO out of order

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The full ring model ran past five minutes and was cut down. Regions are all 2 words, so
no region straddles the end of the ring, sequence numbers are modulo 3, and the host
port holds one word. A run with regions of 1 or 2 words, FIFOs of one entry and a single
pass through the pre-trigger region explored 25.7 million states in 155 s and did not
finish its check that every record can be delivered within five minutes. Neither model
covers the DSP reset, the zero fill of a packet cut by a reset (the ring model sends no
packet headers inside a record), the register window, fault and suspect handling, the
trigger pipeline, SDRAM timing beyond the open-row table, or more than one bank. Refresh
is in the controller model only. The controller model resumes after a rewind at the
first word not taken, because the ring model covers the choice of that point. The ring
model lets the writer arm again after a memory reset, which the RTL leaves to the host,
and it has no re-arm gap, so both only remove behaviour from what was checked. The time a
crossing takes is not modelled, so the fixed waits of the RTL (the 15-clock settle
before an answer) rest on the handshake and synchronizer latencies, not on the models.

Verification
------------

``make acq-test`` runs the unit testbench in Icarus against a SDRAM model that checks the
command sequence, the open-row state, tRP, tRCD, tRAS, tRFC, tWR, the refresh interval,
bus contention and the mode register. A bridge model accepts taken words after a random
delay. Every test compares the accepted stream, packet by packet, with the records the
testbench triggered, including the data of every word and the end packet's CRC. In every
test a directory write and a read of the same address that the reader takes must lie at
least 10 ns apart.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - Case
   * - ``smoke``
     - three records at R = 8, taken and read while acquisition goes on
   * - ``usb_reset``
     - a USB reset with words taken and not accepted, then a second one while SDRAM reads
       of the rewound stream are in flight
   * - ``usb_reset_boundary``
     - USB resets just after a record's end packet and early in the next record
   * - ``memory_reset``
     - two closed records unread at a memory reset, then a new record, the release
       pointer and the directory window's lost flag
   * - ``memory_reset_twice``
     - a second memory reset while the first lost header is read
   * - ``memory_reset_data``
     - a memory reset inside a 2,048-word data packet, which is filled up with zeros and
       followed by the record's lost header and end packet
   * - ``memory_reset_pad_usb``
     - the same with a USB reset 40 words into the fill: the rest of the fill, the lost
       header and the end packet follow, and the record is released only after them
   * - ``dsp_reset``
     - a DSP reset inside a 2,048-word data packet, a register read in the first clock
       after it, and the next record
   * - ``fault``
     - a slice fault after the second record's trigger, which comes 6 outputs after the
       second region is armed, with ``good_ts`` inside the first record: the first
       becomes suspect, the second gets the fault flag, the slice mask and a valid length
       of 0, and goes out as header and end packet
   * - ``suspect_after_readout``
     - two records read out and released before a slice fault with ``good_ts`` inside
       the first, and the walk's last position set 300 records back, as after that many
       records without a fault: both entries become suspect, their headers keep the flags
       they were sent with, SUSPECT_FIRST and SUSPECT_END read 0 and 2, and the faulted
       third record goes out as header and end packet
   * - ``stop_before_trigger``
     - a stop before the trigger, then a record in the same region
   * - ``held_trigger``
     - a trigger for the second region that arrives while the first record is open is held
       and taken, and a later one before the close is ignored
   * - ``arming_bound``
     - after ARM, with t_arm not a multiple of R, a trigger whose j_first is one output
       short of ceil(t_arm/R) is ignored although that output was taken after arming, and
       one at exactly that output is accepted
   * - ``ratio_while_armed``
     - a ratio change from R = 8 to R = 32 while the engine waits, with the new ratio a
       clock after the flush as the cascade gives it: the record carries L = 5 and
       j_first = floor(t/32) - PRE
   * - ``trigger_before_rearm``
     - a trigger with j_first 9 outputs before the next arming output, reaching the
       engine in each of six clocks from the end of the close to the second clock of
       waiting, is ignored, and the next trigger makes an exact record
   * - ``late_trigger_edge``
     - with PRE = POST = 64, triggers that arrive 117 to 136 outputs after their own
       output: each is either taken with exact data and closed at once, or dropped and
       counted in LATE_TRIGGERS, and both happen
   * - ``dsp_reset_directory``
     - a record closed in entry 127 before a DSP reset: the entry reads as zeros in the
       window after the reset, and a fault in the second record after it marks record 0
       and ends the walk at entry 127
   * - ``walk_collision``
     - the reader held at word 1 of each of 40 headers and let go 150 to 247.5 ns after a
       slice fault whose walk marks that record
   * - ``overrange_gap``
     - at R = 8 with PRE 120 and POST 400, holds of 300, 60 and 200 outputs with
       overrange from 100 outputs before each into it, and j_first 10 outputs after it:
       the flag is clear, also with flagged outputs just before j_first and just after
       the last output, and set by a flagged last output or by one whose mark is set
       before the first output after the gap
   * - ``overrange_flush``
     - one overrange tag at the manager's inputs in the flush clock, in the clock after
       it, or in the second clock after it: only the last sets the flag of the record
       over its output
   * - ``overrange_segment``
     - after a flush, one slice held and the others flagged over 70 outputs without an
       output instant: the flag of a record over the same marks is clear, and set by a
       flagged j_first
   * - ``flush_trigger_start``
     - after a flush, triggers that reach the engine before the new segment's first
       output s once the flush is handled: j_first at s or later takes a whole record,
       and s - 1 is ignored
   * - ``gap_trigger_start``
     - the same across HOLD gaps, with triggers before, at and inside the gap, judged
       against the segment of their timestamps
   * - ``trigger_at_jump``
     - a trigger of the new segment that reaches the acceptance from three clocks before
       the first output after a gap to three after it, with that output odd and even
   * - ``gap_close_held``
     - a record closed at a gap, and a trigger during its close that takes the next
       region when its j_first lies at or after j0 + 32
   * - ``arm_before_output``
     - ARM while the outputs pause: a trigger with j_first at ceil(t_arm/R) takes a whole
       record before the region's first output, and one an output earlier is ignored
   * - ``flush_trigger_end``
     - with y_ts 48 outputs ahead of the outputs as in the image, triggers at PRE 8 and 64
       with t from Z - 400 to Z - 1 that reach the manager from 6 clocks before the flush
       clock to 12 after it: each is taken, truncated, with valid length
       min(PRE + POST, max(0, L + 1 - j_first)), and LATE_TRIGGERS stays 0
   * - ``flush_open_record``
     - records open at a flush, with L odd and even and j_first from L - 126 to L: each
       counts every output up to L
   * - ``flush_trigger_after_z``
     - triggers at or after Z that reach the engine while the flush waits are ignored, one
       before Z that comes 20 clocks after the flush clock takes its record, and a trigger
       with j_first at the new segment's first output takes a whole record
   * - ``fault_trigger_end``
     - the same at a slice fault: triggers up to 20 clocks after the fault's flush take
       records with the fault flag, the slice mask and the fault rule's valid length
   * - ``ratio_trigger_end``
     - a ratio change from R = 8 to 32: triggers of the segment before that reach the
       engine up to 20 clocks after the flush take j_first = floor(t/8) - PRE
   * - ``end_at_acceptance``
     - triggers whose last output arrives from eight clocks before their acceptance to
       four after it, with that output odd and even: each record is exact. The engine's
       end-of-record compare, made a clock ahead, is checked against the direct compare on
       every output of a record by a simulation assertion, which stopped this test when
       the acceptance was made to leave the compare on the old value

``make acq-mutant`` plants fifteen bugs in copies of the RTL: the acceptance counted at the
hand-off and returns kept while a rewind is due, on each of which ``usb_reset`` must fail,
a release during a restart pad, on which ``memory_reset_pad_usb`` must fail, a suspect
walk that ends two sequence numbers back, on which ``suspect_after_readout`` must fail,
the arming index left out of the acceptance or rounded down, on each of which
``arming_bound`` must fail, overrange marks cleared by valid outputs only, on which
``overrange_gap`` must fail, overrange tags taken with a slice not valid, on which
``overrange_segment`` must fail, and marks cleared only in the clocks of a flush, on which
``overrange_flush`` must fail, the segment tracker left out of the acceptance, on which
``flush_trigger_start`` must fail, no record of the new segment across a gap, on which
``gap_trigger_start`` must fail, no trigger held for the region after a gap close, on which
``gap_close_held`` must fail, the trigger pipeline emptied at the first output after a
gap, on which ``trigger_at_jump`` must fail, a flush handled at once, on which
``flush_trigger_end`` must fail, and triggers at or after Z taken while the flush waits,
on which ``flush_trigger_after_z`` must fail. The close retirement of the controller model has no RTL
mutant. The reader spends about 50
clocks on a header before it reads data, which in every tested case outlasts the delay
of the last write burst, so the testbench cannot tell that mutant apart.

Timing and resources
--------------------

``make acq-ooc`` synthesizes with ``synth_ecp5 -nowidelut`` and places and routes out of
context for the LFE5U-85F, speed grade 7, CABGA554, with seed 1, a third above each rate.
The whole unit runs with ``clk_dsp`` and ``clk_usb`` at 133 MHz and ``clk_mem`` at
166 MHz, then ``acq_memory`` (the ``clk_mem`` part) alone at 166 MHz and ``acq_record``
(the largest ``clk_dsp`` part) alone at 133 MHz.

The tables hold the routed figures for the present RTL, from ``make acq-ooc`` (seed 1)
and ``make acq-ooc ACQ_SEED=2`` on commit a8d9e38. They are replaced whenever the unit
changes. Known issue T4 has the figures of earlier commits and of seed 3.

.. list-table:: Out of context, whole unit, ``make acq-ooc``, seeds 1 and 2
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Clock
     - Constraint
     - Seed 1
     - Seed 2
     - Result
   * - ``clk_mem``
     - 166 MHz
     - 131.54 MHz
     - 128.98 MHz
     - short of the margin on both seeds, above the 125 MHz rate
   * - ``clk_dsp``
     - 133 MHz
     - 103.67 MHz
     - 107.07 MHz
     - short of the margin on both seeds, above the 100 MHz rate
   * - ``clk_usb``
     - 133 MHz
     - 156.32 MHz
     - 153.52 MHz
     - above the constraint on both seeds

.. list-table:: Out of context, the two parts alone, ``make acq-ooc``, seeds 1 and 2
   :header-rows: 1
   :widths: 30 18 18 18

   * - Part and clock
     - Constraint
     - Seed 1
     - Seed 2
   * - ``acq_memory``, ``clk_mem``
     - 166 MHz
     - 155.50 MHz
     - 154.70 MHz
   * - ``acq_record``, ``clk_dsp``
     - 133 MHz
     - 121.83 MHz
     - 110.45 MHz

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Resource, whole unit, synthesis of ``make acq-ooc``
     - Used
     - Note
   * - LUT4
     - 10,267
     - the budget is 4,500 LUTs for the unit, see the budgets chapter
   * - CCU2C (two LUTs each)
     - 3,079
     -
   * - flip-flops
     - 11,977
     -
   * - DP16KD
     - 8
     - write FIFO 1, readout FIFO 1, directory 4, ring table 2, of 12 budgeted

Every block RAM output that a ``clk_mem`` path starts from now goes straight into a
register, either the block RAM's own output register (the directory) or a register beside
it (the two FIFOs). Without it the output leaves about 5 ns after the clock, which leaves
under 1 ns of routing at 166 MHz. The remaining ``clk_mem`` paths are four to eight LUTs
with 4.5 to 6 ns of routing. On commit fc4eead both seeds end inside the SDRAM controller,
at its row-hit flag and at a clock enable of its read issue, with 5.1 and 5.2 ns of
routing. On commit feecbaa the path of seed 1 ran from the write FIFO's read pointer
synchronizer through the controller's choice between writing and reading into its plan
registers, and that of seed 2 through the reader's state logic into a clock enable.
Earlier runs also showed paths from the crossings into the reader, from the token buffer
into the write block and from the column decision into the turn count, which now follows
a column command a clock late. Routing dominates, and the figure of one seed moved by up
to 20 MHz between commits whose logic differs only slightly, so the placement of the unit
out of context decides as much as the depth.

On both seeds the ``clk_dsp`` path runs from the registered ``out_valid`` at the manager's
boundary through the engine's take decision and the pairing select, whose net drives the
64 registers of the emitted word index, into a register of the emitted word. It is five
LUTs with 7.2 and 7.6 ns of routing, because these cells are spread across the die. The
arming index did not add to this path. Commit feecbaa, without the index, reached
133.05 and 137.61 MHz with the ratio through the trigger shifter worst. ``acq_record``
alone on seeds 1 to 4 gives 133.07, 140.23, 135.50 and 128.09 MHz on commit fc4eead against
138.72, 136.28, 128.44 and 133.28 MHz on commit 1f63b0e, whose unit equals that of
feecbaa, so the loss lies in the placement of the whole unit. On seeds 3 and 4 the whole
unit gives 109.21 and 120.54 MHz on commit fc4eead, and 131.54 and 115.25 MHz on commit
1f63b0e, whose seed 4 fails on the same pairing path. The path was therefore near the
limit before the index. Known issue F27 keeps the shortfall. The ``clk_usb`` path starts at the readout FIFO's block RAM output, 5.05 ns
after the clock.
On commit 3370168, with the suspect walk and without the arming index, the whole unit
gave clk_mem 144.13 and 143.88 MHz and clk_dsp 135.70 and 128.98 MHz, and ``acq_record``
alone 130.24 and 139.53 MHz on seeds 1 and 2, with the ``clk_dsp`` path from the output
valid input through the output take into the engine state on seed 1 (5.66 ns of routing)
and from the ratio into the shifter that divides the trigger timestamp and ``good_ts`` by
R on seed 2 (6.25 ns), neither through the walk.
One earlier run had the 32-bit-a-clock update of the shared ``crc32_parallel`` at 8.9 ns
on its own, which is a recurrence and cannot be pipelined from outside.

The re-arm rule, the held trigger and the exact overrange flag added about 1,000 LUT4,
235 CCU2C and 660 flip-flops to the figures of commit 8fb5871 (5,673, 1,463 and 7,428),
most of them in the 128 overrange marks and the 64-bit indices of the held trigger and of
the overrange tags. The suspect range registers and the walk past the ring added 296 LUT4,
one CCU2C and 62 flip-flops (commit 3370168), and the arming index 153 LUT4 (most of them
to load ``good_held``), 65 CCU2C (the index sum and its comparison) and 135 flip-flops (the
port register of ``y_ts`` and the index), each counted on its own branch. The table above
is that of commit fc4eead.

Open points
-----------

Word 10 of the entry, the CRC of the words as written, is 0. The words of a record are
written before its trigger is known, so the start of the CRC window lies in the past,
and the CRC could only be formed by reading the record back.

The turn lengths that the bandwidth budget assumes have not been measured under a full
load of writes at R = 8 and live readout. The unit tests run at a fraction of that load.
