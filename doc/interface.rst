Interface of the media-cache engine
===================================

The engine ``mce`` connects to the buffer manager on its north edge and to the
disk formatter on its south edge. Every transfer is a valid/ready handshake: a
beat moves on the rising clock edge at which both valid and ready are high.
You can hold ready low for any number of cycles on every stream that leaves the
block, and the block never drops a beat or changes a beat's data while its valid
is high and ready is low. The block registers every input at its port and drives
every output from a register except ``bm_cmd_ready``. That output is the AND of
two ``core_clk`` registers, the ready register of the descriptor port and the
flag that marks the end of the map sweep. A core reset clears both together
just after the edge at which the core enters reset, so ``bm_cmd_ready`` changes
only after a rising ``core_clk`` edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 120 MHz, or 133 MHz in the 133 MHz grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``chan_clk``
     - in
     - 1
     -
     - formatter clock, 60 to 100 MHz, asynchronous to ``core_clk``
   * - ``chan_rst_n``
     - in
     - 1
     - async
     - channel reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 25 MHz, used only while ``scan_mode`` is high
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable; opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``scan_clk``
     - chain outputs; chain 7 holds the ``chan_clk`` registers, and its
       output is on the south edge
   * - ``bm_cmd_valid``, ``bm_cmd_ready``, ``bm_cmd_data[63:0]``
     - in, out, in
     - 64
     - ``core_clk``
     - descriptors from the buffer manager
   * - ``bm_cpl_valid``, ``bm_cpl_ready``, ``bm_cpl_data[63:0]``
     - out, in, out
     - 64
     - ``core_clk``
     - completions to the buffer manager
   * - ``bm_req_valid``, ``bm_req_ready``, ``bm_req_data[63:0]``
     - out, in, out
     - 64
     - ``core_clk``
     - band-read, cache-fetch and cancel requests
   * - ``bm_fetch_tvalid``, ``bm_fetch_tready``, ``bm_fetch_tdata[31:0]``, ``bm_fetch_tlast``
     - in, out, in, in
     - 32
     - ``core_clk``
     - cached sectors from the buffer (AXI4-Stream)
   * - ``bm_img_tvalid``, ``bm_img_tready``, ``bm_img_tdata[31:0]``, ``bm_img_tlast``
     - out, in, out, out
     - 32
     - ``core_clk``
     - merged image to the buffer (AXI4-Stream)
   * - ``fmt_rd_valid``, ``fmt_rd_ready``, ``fmt_rd_data[31:0]``
     - in, out, in
     - 32
     - ``chan_clk``
     - band read from the formatter, then one status word
   * - ``fmt_wr_valid``, ``fmt_wr_ready``, ``fmt_wr_data[31:0]``, ``fmt_wr_last``
     - out, in, out, out
     - 32
     - ``chan_clk``
     - rewrite to the formatter; ``fmt_wr_last`` marks the last word of each sector
   * - ``fmt_abort``
     - out
     - 1
     - ``chan_clk``
     - high while the formatter ports are closed by a reset or a flush

In functional operation ``scan_mode``, ``scan_en`` and ``scan_in`` are held low.
While ``scan_mode`` is high both resets must be held high. Each reset is
applied and released with ``scan_mode`` low, since the reset synchronizers,
the flush requests and the map's clear sweep act only then. After ``scan_mode``
returns low, both resets must be applied for their minimum length before any
functional transfer, since a shift leaves every register at the value that was
shifted in.

Sectors, bands and the map
--------------------------

A band number is 16 bits and a sector number within a band is 16 bits. A band
is divided into 64 sector groups of 1,024 sectors, so the group of sector ``s``
is ``s[15:10]``. A sector is 4,096 bytes. On the formatter streams it is 1,024
words of 32 bits. On the buffer streams it is 1,024 data beats followed by one
CRC beat, which carries ``tlast``.

The map holds at most one extent for each band and group. It is split into four
banks of 512 slots. Bank, slot and tag follow from the band and group:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - bank
     - ``band[1:0]``
   * - slot
     - ``band[10:2] ^ {group, 3'b000}``
   * - tag
     - ``{band[15:11], group}``

The mapping is one-to-one, so two extents of different bands or groups never
share a slot with the same tag. Extents of different bands can share a slot,
and then the newer one replaces the older.

A map entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:52
     - tag
   * - 51:42
     - first sector within the group
   * - 41:32
     - last sector within the group
   * - 31:10
     - media-cache address of the first sector
   * - 9:0
     - sequence tag of the commit that wrote it

Media-cache addresses count sectors. The address of sector ``s`` of an extent
that starts at sector ``f`` with address ``a`` is ``a + (s - f)``, modulo
2\ :sup:`22`.

Descriptors
-----------

Each descriptor is one 64-bit beat on ``bm_cmd``. Bits 63:62 are the opcode.
Fields that a descriptor does not use are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - 63:62
     - 61:46
     - 45:30
     - 29:22
     - 21:0
   * - ``COMMIT``
     - 0
     - band
     - first sector
     - length less one
     - media-cache address
   * - ``LOOKUP``
     - 1
     - band
     - sector
     -
     -
   * - ``CLEAN``
     - 2
     - band
     -
     -
     -
   * - ``CONFIG``
     - 3
     - register in 61:58
     -
     -
     - value in 16:0

.. list-table:: Configuration registers
   :header-rows: 1

   * - Register
     - Name
     - Value
     - After core reset
   * - 0
     - ``BAND_SIZE``
     - sectors in a band, 1 to 65,536
     - 65,536
   * - 1
     - ``RESUME``
     - ignored
     -
   * - 2 to 15
     - reserved
     - rejected with status 1
     -

A ``CONFIG`` of ``BAND_SIZE`` with a value of 0 or above 65,536 is rejected with
status 2 and changes nothing.

Completions
-----------

Every descriptor produces exactly one completion. A completion is a header beat
followed by zero, one or two extent beats, and its beats leave ``bm_cpl`` one
after the other with no other beat between them. Bit 63 tells the two kinds of
beat apart.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:60
     - kind: 0 ``COMMIT``, 1 ``LOOKUP``, 2 ``CLEAN``, 3 ``CONFIG``
   * - 59:58
     - number of extent beats that follow
   * - 57:54
     - status
   * - 53:38
     - band (0 for ``CONFIG``)
   * - 37:22
     - sector: the commit's first sector, the looked-up sector, the first
       sector of the band read (0 for ``CONFIG`` and for a pass with no band read)
   * - 21:0
     - by kind, below

.. list-table:: Extent beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62
     - 0
   * - 61:46
     - band
   * - 45:30
     - first sector
   * - 29:22
     - length less one
   * - 21:0
     - media-cache address of the first sector

.. list-table:: Header fields by kind
   :header-rows: 1

   * - Kind
     - Status
     - Bits 21:0
     - Extent beats
   * - ``COMMIT``
     - 0 done, 1 crosses a group boundary (nothing changed)
     - 21:12 the commit's sequence tag, 11:0 zero, all of 21:0 zero for
       status 1
     - the evicted extents, in sector order
   * - ``LOOKUP``
     - 0 miss, 1 hit, 2 the slot holds another extent of this band and group
     - 21:12 the extent's sequence tag when one follows, else zero, 11:0 zero
     - the slot's extent for status 1 and 2
   * - ``CLEAN``
     - 0 done, 1 aborted, 2 busy, 3 done with CRC errors, 4 rewrite failed, 5 band read out of step
     - 21:16 extents in the window, 15:10 extents retired, 9:3 extents left
       in the map, 2:0 zero, all of 21:0 zero for status 2. An aborted pass
       reports the window and left counts of its scan, which always ends, and
       0 retired.
     - none
   * - ``CONFIG``
     - 0 done, 1 unknown register, 2 value out of range
     - 21:18 register, 17 zero, 16:0 value as written
     - none

Where several ``CLEAN`` statuses apply, the status is the first of 1, 5, 4
and 3.

A ``LOOKUP`` hits when the slot of the band and group holds a valid extent with
the same tag whose range contains the sector.

Completion order
~~~~~~~~~~~~~~~~

Completions of descriptors that go to one bank leave in descriptor order.
Completions of descriptors to different banks, ``CLEAN`` completions, ``CONFIG``
completions and the completion of a ``COMMIT`` that crosses a group may leave
in any order relative to each other. The band and sector fields identify each
one, but two ``CLEAN`` descriptors of one band that are outstanding together
cannot be told apart by their completions.

Commit
------

A ``COMMIT`` of band ``b``, first sector ``f``, length ``n`` and address ``a``
covers sectors ``f`` to ``f + n - 1``, at most 256 sectors. It must stay inside
one group. If ``f[9:0] + n - 1`` exceeds 1,023 the commit completes with status
1, takes no sequence tag and changes nothing.

Otherwise the commit takes the next sequence tag (a 10-bit counter that starts
at 0 after core reset) and writes its extent into the slot, whatever the slot
held. What the old entry still held of live data comes back as extent beats:

.. list-table::
   :header-rows: 1

   * - Old entry
     - Extent beats
   * - invalid
     - none
   * - another band or group (tag differs)
     - the old extent, whole
   * - same band and group, no sector in common with the commit
     - the old extent, whole
   * - same band and group, covered by the commit
     - none
   * - same band and group, starts before the commit
     - the old sectors before ``f``, at the old address
   * - same band and group, ends after the commit
     - the old sectors after ``f + n - 1``, at the old address plus the
       sectors cut from its start

An old extent that starts before and ends after the commit gives two extent
beats, the lower one first. The band of an old extent of another band is
rebuilt from its tag, bank and slot.

The firmware keeps every evicted extent as live data. Before it commits an
evicted extent again, or serves a host read from it, it must trim that extent
by every commit accepted after the one that evicted it, because a ``COMMIT``
carries no age and the engine takes every commit as the newest data of its
sectors.

The firmware must not write new host data to a media-cache address that it
freed while a ``CLEAN`` is outstanding, until that ``CLEAN`` completes. A pass
retires an extent when its slot still holds exactly the entry that the scan
read, and after 1,024 commits the 10-bit sequence tag repeats, so a new commit
of the same sectors at the same address would look unchanged and be retired
with old data on the disk.

Commit visibility
~~~~~~~~~~~~~~~~~

A commit that has no other request of its bank in flight goes through the bank
pipeline in five core cycles:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - the descriptor is accepted on ``bm_cmd``
   * - E1
     - the request enters the bank's request register
   * - E2
     - the bank's SRAM samples the read address
   * - E3
     - the read data is registered
   * - E4
     - the SRAM samples the write-back, and the completion header is registered
       on ``bm_cpl``
   * - E5
     - the completion header is transferred if ``bm_cpl_ready`` is high; a read
       of the slot at this edge or later returns the new extent

The figure ``commit_visible_cycles`` is the number of ``core_clk`` edges from
E0 to the edge that transfers the header, for commits that are not contended.
The bound is 5. A commit is contended when any of these holds while it is in
flight:

- another request of its bank is in flight, or a descriptor waits ahead of it
  in the port register;
- a pass owns its bank for the scan (from the ``CLEAN``'s acceptance to its
  ``BAND_READ``) or retires in it (from the status word to the ``CLEAN``
  completion);
- ``bm_cpl_ready`` is low, or a beat of another completion is still to leave
  ``bm_cpl``, since the beats of one completion are never split.

The bank writes the commit's extent at E4 whether or not the completion port
is free, so a lookup accepted after the commit returns the new extent in every
case. Contended commits are reported as a figure of their own.

A request waits in its bank's request register while another request to the
same slot is between E1 and E4, and while the bank's SRAM is busy in the cycle
it needs. A bank therefore takes a new request every second cycle at most.
Requests that wait are contended and do not count in ``commit_visible_cycles``.
A descriptor for a bank whose request register is occupied stays in the port
register, and the descriptors behind it wait too.

Requests that meet on one slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two commits to one slot
     - applied in acceptance order; the second sees the first's extent
   * - commit, then lookup of one slot
     - the lookup returns the commit's extent, even when accepted on the next
       cycle
   * - lookup, then commit of one slot
     - the lookup returns the entry from before the commit
   * - commit and scan of one bank
     - a commit accepted before the ``CLEAN`` is seen by the scan; one accepted
       after the pass's ``BAND_READ`` has left ``bm_req`` is not part of the
       pass; for one accepted in between the order is free, and either way
       its extent is kept, in the map or rewritten on the disk
   * - commit and retirement of one slot
     - order free: either the commit evicts from the old extent and the
       retirement then leaves the slot alone, or the retirement clears the
       slot and the commit evicts nothing. In both cases the slot ends with
       the commit's extent

Cleaning pass
-------------

A ``CLEAN`` of band ``b`` starts a pass when no pass is running. It takes a copy
of the ``BAND_SIZE`` that the descriptors accepted before it have left, and the
pass uses that copy, so a ``CONFIG`` accepted after the ``CLEAN`` affects only
later passes. One pass runs at a time. A ``CLEAN`` that arrives during a pass
waits in a one-entry pending register. It starts once the running pass's
completion has been queued for ``bm_cpl``, which back-pressure on ``bm_cpl``
can delay. The descriptors behind a pending ``CLEAN`` wait neither for it nor
for the running pass, except that commits and lookups wait while a pass scans
or retires in their bank (Commit visibility). A ``CLEAN`` that finds the
pending register full completes with status 2 (busy) without waiting for
either pass.

A pass goes through these steps:

1. The sequencer waits until the bank of ``b`` has no request in flight, then
   owns the bank and reads all 512 slots. Commits and lookups to that bank wait
   meanwhile.
2. Every valid entry of band ``b`` whose last sector is below the pass's band
   size enters the sort window, which keeps the extents in sector order. The
   window holds 26 extents (``SORT_DEPTH``). Extents that do not fit, and extents that reach
   past the band size, are counted as left in the map and are not touched.
   When the window is full, the extents with the highest first sectors are the
   ones left.
3. If the window is empty the pass completes with status 0 and no request.
   Otherwise the sequencer sends a ``BAND_READ`` from the first window extent's
   first sector to the end of the band, then one ``CACHE_FETCH`` for each
   window extent in sector order.
4. For each sector of the band read, the merge datapath takes 1,024 words
   from ``fmt_rd``. For a sector inside a window extent it takes the fetched
   copy from ``bm_fetch`` in place of the band's words, which are read and
   dropped. It checks the fetched sector's CRC. Every merged sector goes out
   on ``bm_img`` with a regenerated CRC beat and on ``fmt_wr``.
5. After the formatter has written the whole rewrite, it sends one status word
   on ``fmt_rd``. The value 0 means that every sector was written without an
   error. Any other value means that the rewrite failed.
6. If the status word is 0, every window extent whose fetched sectors all
   passed their CRC check and whose slot still holds exactly the entry that the
   scan read is retired: its slot is cleared. A failed rewrite retires nothing, and
   neither does a pass whose band read was out of step (Data outside a pass).
7. The pass completes. Commits and lookups to every bank continue through
   steps 3 to 6.

.. list-table:: Requests on ``bm_req``
   :header-rows: 1

   * - Request
     - 63:62
     - 61:46
     - 45:30
     - 29:22
     - 21:0
   * - ``BAND_READ``
     - 0
     - band
     - first sector
     - zero
     - sector count in 16:0 (1 to 65,536), zero in 21:17
   * - ``CACHE_FETCH``
     - 1
     - band
     - first sector
     - length less one
     - media-cache address
   * - ``CANCEL``
     - 2
     - zero
     - zero
     - zero
     - zero

The buffer manager answers a ``BAND_READ`` by having the formatter stream the
band's sectors on ``fmt_rd``, in order, followed after the rewrite by the status
word. It answers each ``CACHE_FETCH`` with the cached sectors on ``bm_fetch``,
in request order, each as 1,024 data beats and a CRC beat with ``tlast``.

CRC-32
~~~~~~

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial ``0xEDB88320``, initial
value ``0xFFFFFFFF``, final inversion) over the 4,096 bytes of a sector, each
32-bit word taken least significant byte first. The CRC beat carries the CRC in
``tdata[31:0]``. The engine counts 1,025 beats for each fetched sector. A
fetched sector fails its check when its CRC beat differs from the computed CRC,
when its 1,025th beat lacks ``tlast`` or when ``tlast`` comes earlier. A failed
sector is still merged and written, and its image CRC beat carries the inverse
of the correct CRC, so the buffer sees it as damaged. Its extent is not
retired, and the pass completes with status 3.

Data outside a pass
~~~~~~~~~~~~~~~~~~~

The band read of a pass is expected from the ``core_clk`` edge at which its
``BAND_READ`` transfers on ``bm_req``, and it ends with the pass's status word.
The cached sectors of a window extent are expected from the ``core_clk`` edge
at which that extent's ``CACHE_FETCH`` transfers on ``bm_req`` until its last
CRC beat. Words on ``fmt_rd`` and beats on ``bm_fetch`` that arrive while
nothing is expected are accepted and dropped. This covers the scan phase of a
pass, the time between passes and the wait after a cancel.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Stream
     - Dropped
     - Taken
   * - ``fmt_rd``
     - every word transferred at a ``chan_clk`` edge before the
       ``core_clk`` edge at which the ``BAND_READ`` transfers, and every word
       after the status word until the next ``BAND_READ``
     - every word transferred at a ``chan_clk`` edge more than 50 ns after
       that ``core_clk`` edge, as band data and then as the status word
   * - ``bm_fetch``
     - every beat transferred at a ``core_clk`` edge before the edge at which
       the ``CACHE_FETCH`` of the extent that the beat would belong to
       transfers, and every beat after the last CRC beat of the pass's last
       window extent
     - every beat transferred at or after that edge, as the extent's sectors
       in request order

No word may be transferred on ``fmt_rd`` from the ``BAND_READ``'s transfer
until 50 ns after it. The rule binds every word, asked for or not, since the
block cannot tell the two kinds apart. Counted from the ``BAND_READ``'s
``core_clk`` edge, the first ``chan_clk`` edge after it being the first, the
first band word can be transferred at the 6th edge or later at 100 MHz and at
the 4th edge or later at 60 MHz. In any zone it is the first edge more than
50 ns after the ``BAND_READ``. A word that was on offer before the
``BAND_READ`` but transfers in that time counts as sent in it. The buffer
manager and the formatter must start the answer to a ``BAND_READ`` no sooner
than 50 ns after its transfer. A relay through the buffer manager and a disk
read take far longer.

The formatter cannot see the ``BAND_READ``'s edge, so only a formatter that
sends words on ``fmt_rd`` without a band read can break the rule, and the
formatter must send words only in answer to a band read. A word that breaks
the rule is either dropped or taken as the first word of the band read. In
the second case every later word moves by one, the last band word is taken as
the status word, and the non-cached sectors of the band are rewritten and
imaged one word late, each with a good CRC. The engine sees that the pass is
out of step when a word waits to be taken as the status word while the
transmit FIFO still holds rewrite words, since a formatter sends the status
word only after it has written the whole rewrite. The pass then completes with
status 5 (band read out of step) and retires nothing, whatever that band word
is. Run the pass again to retire the extents. A formatter that holds back its
last band word until the rewrite has left the engine, about three ``chan_clk``
cycles and one ``core_clk`` cycle after the engine's last rewrite word, can let
such a pass complete as a legal one.

The boundary on ``bm_fetch`` needs no gap, since ``bm_fetch`` and ``bm_req``
are both in the ``core_clk`` domain. A beat that the buffer manager sends in
the same cycle as the ``CACHE_FETCH`` transfers belongs to that fetch.

Resets, abort and cancel
------------------------

Each reset passes a synchronizer in its own domain, which samples it at every
rising edge of that domain's clock, so it acts only at those edges, when it
falls as when it rises. A domain whose clock is stopped does not enter
reset. Each reset must stay low for at least 150 ns, with both clocks running,
so that the other domain sees it at its slowest clock (60 MHz for ``chan_clk``)
and both sides of both crossing FIFOs are empty before either side leaves its
flush.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Formatter side
   * - ``core_rst_n`` low
     - every core register is reset; the four banks are then swept, which
       takes 512 cycles; ``bm_cmd_ready`` stays low until the sweep ends; the
       map is empty afterwards
     - flushes both FIFOs; ``fmt_abort`` is high until the core has left reset
       and the flush is done
   * - ``chan_rst_n`` low
     - flushes both FIFOs and aborts a running pass
     - every channel register is reset; ``fmt_abort`` is high while the
       formatter side is in reset and until the flush is done
   * - both low
     - as for each alone
     - as for each alone

An aborted pass closes an open image packet at once with a CRC beat that
carries ``tlast`` and the inverse of the CRC of the words sent so far, retires
nothing, and completes with status 1. A pending ``CLEAN`` stays pending.

After every core reset and every abort the sequencer sends one ``CANCEL`` on
``bm_req`` and then waits for a ``CONFIG`` of ``RESUME``. The buffer manager
answers ``CANCEL`` by ending any band read and cache fetch that the engine had
requested. The firmware sends ``RESUME`` once no data of those requests can
still arrive. Until then no pass starts, and a ``CLEAN`` waits in the pending
register as during a pass. Data that arrives meanwhile is dropped, as above.
A ``RESUME`` at any other time, including one accepted on ``bm_cmd`` at or
before the ``core_clk`` edge at which the ``CANCEL`` transfers on ``bm_req``,
completes with status 0 and does nothing. Back-pressure on ``bm_cpl`` can delay
the effect of a ``RESUME``, as of any descriptor, because a descriptor waits in
the port register until those ahead of it have been taken.

A channel reset during the scan aborts the pass as in mid-sector. Once the
formatter side is in reset, ``fmt_rd`` refuses the status word and the pass
aborts. A status word on offer at the edge at which the formatter side enters
reset is taken and discarded, and the pass aborts too. At the edges before, the
status word can still transfer. A channel reset asserted more than 100 ns after
the later of the status word's transfer on ``fmt_rd`` and the transfer of the
pass's last image beat on ``bm_img`` aborts nothing, since the rewrite is on
the disk, and the retirement goes ahead. In every case between the two,
including a status word that transfers after the reset has fallen, the pass
may abort or retire, or end with status 5 and retire nothing. No pass starts
while the formatter side is in reset or flushing. A ``CLEAN`` accepted then
waits in the pending register until the flush has ended.

A core reset empties the map and discards every descriptor whose completion
has not left ``bm_cpl`` in full, with no completion for it. The firmware drops
a completion of which only part was transferred. It keeps its own copy of each
slot's extent from the ``COMMIT`` completions, and after the reset, once
``RESUME`` has completed, it commits those extents again, followed by the
commits that had no completion.

No port accepts a transfer while the logic behind it is in reset, and the
formatter ports accept none while the formatter side flushes. A domain enters
reset at the third rising edge of its own clock after its reset falls. Its port
registers are cleared at that edge through their data inputs, together with the
logic behind them, so a reset changes the outputs only after a rising edge of
their clock, as a transfer does. A beat on offer at that edge transfers whole.
A descriptor, fetched beat or band word taken then is discarded by the reset,
and a completion, request, image beat or rewrite word given then has left. From
the next edge until the domain leaves reset, ``bm_cmd_ready``,
``bm_fetch_tready``, ``bm_cpl_valid``, ``bm_req_valid`` and ``bm_img_tvalid``
are low in the core, and ``fmt_rd_ready`` and ``fmt_wr_valid`` are low and
``fmt_abort`` is high on the formatter side. A flush of the formatter side
clears its port registers in the same way, at the edges at which it empties the
crossing FIFOs.

Each edge below is counted from the change, the first rising edge after it
being the 1st, and the one in parentheses applies when the change falls within
the setup and hold window of the 1st. A core reset reaches the formatter side
as a flush request, which changes at most 5 ns after the edge at which the core
enters or leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Change
     - Logic
     - Ports
   * - ``core_rst_n`` falls
     - the core enters reset at the 3rd (4th) ``core_clk`` edge
     - ``bm_*`` closed from the 4th (5th) edge
   * - ``core_rst_n`` rises
     - the core leaves reset at the 2nd (3rd) ``core_clk`` edge
     - ``bm_*`` open from the 4th (5th) edge, ``bm_cmd`` once the sweep has
       ended
   * - ``chan_rst_n`` falls
     - the formatter side enters reset at the 3rd (4th) ``chan_clk`` edge
     - ``fmt_*`` closed from the 4th (5th) edge
   * - ``chan_rst_n`` rises
     - the formatter side leaves reset at the 2nd (3rd) ``chan_clk`` edge and
       flushes until the 4th (5th)
     - ``fmt_*`` open from the 6th (7th) edge
   * - the flush request rises
     - the formatter side flushes from the 3rd (4th) ``chan_clk`` edge
     - ``fmt_*`` closed from the 4th (5th) edge
   * - the flush request falls
     - the formatter side flushes until the 2nd (3rd) ``chan_clk`` edge
     - ``fmt_*`` open from the 4th (5th) edge

A core reset therefore clears the formatter ports at most four ``core_clk``
cycles, 5 ns and four ``chan_clk`` cycles after ``core_rst_n`` falls. At
power-up the ``bm_*`` and ``fmt_*`` outputs are unknown until the third rising
edge of their clock with their reset low, so start both clocks with both resets
low.

Throughput
----------

With ``chan_clk`` at 100 MHz and streams that never stall, the engine merges
one sector every 1,024 ``chan_clk`` cycles, back to back. The figure
``sector_chan_cycles`` is the longest interval in ``chan_clk`` cycles between
consecutive ``fmt_wr_last`` beats after the first sector of a pass. Its bound
is 1,024.
