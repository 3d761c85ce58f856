==============================
pi0_veto interface reference
==============================

``pi0_veto`` takes calorimeter clusters on a valid/ready stream from the cluster
finder, calibrates them, sorts them into four phi sectors and returns every
cluster of its own sector with a veto bit on a second valid/ready stream. The
veto bit is set when the cluster is a photon candidate and some other cluster
of its sector list pairs with it to a squared mass inside the configured
window. Configuration writes and reads travel in band on the same streams.

Everything below is seen at the ports of ``pi0_veto``. Bit-exact arithmetic is
given in the specification (Arithmetic). The reference model in ``model/``
implements this document.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Clock, 133.3 MHz (7.5 ns) in operation, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - Reset, active low, asynchronous assertion, minimum 4 cycles low
   * - ``in_valid``
     - in
     - 1
     - north
     - Input word valid
   * - ``in_ready``
     - out
     - 1
     - north
     - Input word accepted at a rising edge where both are high
   * - ``in_data``
     - in
     - 40
     - north
     - Cluster or configuration word
   * - ``out_valid``
     - out
     - 1
     - south
     - Output word valid
   * - ``out_ready``
     - in
     - 1
     - south
     - Output word taken at a rising edge where both are high
   * - ``out_data``
     - out
     - 48
     - south
     - Veto record or read reply
   * - ``test_mode``
     - in
     - 1
     - north
     - 0 in operation; 1 bypasses the reset synchronizer and opens the clock gates
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 12
     - north
     - Scan chain inputs, chains 0 to 7 through the tiles, 8 to 11 through the top
   * - ``scan_out``
     - out
     - 12
     - south
     - Scan chain outputs

Both streams follow the usual valid/ready rules. A word is transferred at a
rising edge of ``clk`` where valid and ready are both high. ``out_valid`` never
falls and ``out_data`` never changes while a word waits for ``out_ready``.
``in_ready`` may rise and fall at any edge, independent of ``in_valid``, and
the sender may hold or change ``in_data`` while ``in_ready`` is low. All inputs
are sampled at the rising edge, and ``in_ready``, ``out_valid`` and
``out_data`` come straight from registers.


Input words
===========

``in_data[39:38]`` gives the word type.

.. list-table::
   :header-rows: 1

   * - ``in_data[39:38]``
     - Word
   * - 0
     - Cluster
   * - 1
     - Last cluster of a window
   * - 2
     - Configuration write
   * - 3
     - Configuration read

Cluster words (types 0 and 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 37
     - ``photon``
     - The cluster is a photon candidate
   * - 36:28
     - ``cell``
     - Trigger-cell index, 0 to 511, selects the gain
   * - 27:16
     - ``raw``
     - Raw energy, unsigned
   * - 15:8
     - ``theta``
     - Theta bin, 0 to 255
   * - 7:0
     - ``phi``
     - Phi bin, 0 to 255. ``phi[7:6]`` is the sector, ``phi[5:0]`` the bin within it

Configuration words (types 2 and 3):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 37:36
     - reserved
     - Ignored
   * - 35:24
     - ``addr``
     - Register or table address (see Configuration map)
   * - 23:16
     - reserved
     - Ignored
   * - 15:0
     - ``data``
     - Write data; ignored in a read


Output words
============

``out_data[47:46]`` gives the word type.

.. list-table::
   :header-rows: 1

   * - ``out_data[47:46]``
     - Word
   * - 0
     - Veto record
   * - 1
     - Last veto record of a window
   * - 2
     - Read reply
   * - 3
     - Never sent

Veto records (types 0 and 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 45
     - ``veto``
     - The record is a photon candidate that pairs inside the mass window
   * - 44
     - ``overflow``
     - The record's list index reached ``DEPTH``, so it was not paired; ``veto`` is 0
   * - 43:42
     - ``sector``
     - The record's own sector
   * - 41:38
     - reserved
     - 0
   * - 37:28
     - ``energy``
     - Calibrated energy
   * - 27:19
     - ``dir_x``
     - Direction x, signed, 256 = 1.0
   * - 18:10
     - ``dir_y``
     - Direction y, signed
   * - 9:1
     - ``dir_z``
     - Direction z, signed
   * - 0
     - ``photon``
     - Copied from the cluster word

Read replies (type 2): ``out_data[35:24]`` is the address of the read,
``out_data[15:0]`` its data, and every other bit is 0.


Windows and the output order
============================

A window is the run of cluster words up to and including a last-cluster word,
or up to the cluster that makes one sector's entry count reach 256 (see Lists
and overflow). Configuration words between clusters take no part in windows.

For each window the block sends exactly one veto record for each of its
clusters, in this order: the records of sector 0, then of sectors 1, 2 and 3;
within a sector, in input order. The final record of the window has type 1 and
every other record type 0. Windows leave in input order, and no record of a
window leaves before every record of the previous window.

Read replies leave in the order of their reads. A reply goes out only in a
cycle where no veto record is ready, so the position of replies among veto
records is free; the bench compares the two kinds as two separate streams.


Sectors, strips and copies
==========================

A cluster's sector is ``s = phi[7:6]`` and its bin within the sector
``b = phi[5:0]``. Boundary ``k`` (k = 0 to 3) lies between sector ``k`` and
sector ``(k + 1) mod 4``, so sector 3 wraps to sector 0. Its strip width
``W[k]`` (0 to 32 bins) sets the strip on both sides of it:

* a cluster with ``b >= 64 - W[s]`` is also copied to sector ``(s + 1) mod 4``;
* a cluster with ``b < W[(s + 3) mod 4]`` is also copied to sector ``(s + 3) mod 4``.

Because no width exceeds 32, at most one of these holds. The widths in force
when the cluster is accepted apply.


Lists and overflow
==================

Each sector keeps a list per window. Every cluster of the window that belongs
to the sector, and every copy sent to it, is given the next list index of that
sector, in input order, with these two exceptions. A copy that would get index
``DEPTH`` (16) or more is dropped. An own cluster at index ``DEPTH`` or more is
kept in the list, is not paired, and leaves with ``overflow`` = 1 and
``veto`` = 0. Its copy, if it has one, still takes the next index in the
neighbouring list and is paired there like any other copy, although no
record of its own tile uses that copy's flag.

When a cluster makes its own sector's count of list entries reach 256, the
block treats it as the last cluster of the window, whatever its type. The
next cluster starts a new window.

The entries at indices 0 to ``DEPTH - 1`` of each sector's list, own records
and copies alike, are paired with one another inside that sector's tile. A
record's veto is set when it is a photon candidate and either of these holds:

* it pairs inside the window with another entry of its own sector's list;
* it has a copy in the neighbouring sector, and the copy pairs inside the
  window with another entry of that list.

A pair (i, j) is inside the window when ``lo <= m2(i, j) <= hi``, with
``m2`` given in the specification (Arithmetic) and ``lo``, ``hi`` the bounds
in force when the window's last cluster was accepted.


Configuration map
=================

Addresses are 12 bits. Writes to read-only or unmapped addresses are ignored.
Reads of unmapped addresses return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 to 0x1FF
     - ``gain[cell]``
     - read/write
     - kept
     - Energy gain of a trigger cell, unsigned, 32768 = 1.0
   * - 0x200 + 2 * bin
     - ``theta_cos[bin]``
     - read/write
     - kept
     - cos(theta), signed, 16384 = 1.0
   * - 0x201 + 2 * bin
     - ``theta_sin[bin]``
     - read/write
     - kept
     - sin(theta), signed, 16384 = 1.0
   * - 0x400 + 2 * bin
     - ``phi_cos[bin]``
     - read/write
     - kept
     - cos(phi), signed, 16384 = 1.0
   * - 0x401 + 2 * bin
     - ``phi_sin[bin]``
     - read/write
     - kept
     - sin(phi), signed, 16384 = 1.0
   * - 0x600
     - ``mass_lo``
     - read/write
     - 0xFFFF
     - Lower bound of the squared-mass window, inclusive
   * - 0x601
     - ``mass_hi``
     - read/write
     - 0x0000
     - Upper bound of the squared-mass window, inclusive
   * - 0x602 to 0x605
     - ``strip[k]``
     - read/write
     - 0
     - Strip width of boundary k in bins; a value over 32 is stored as 32
   * - 0x608
     - ``windows``
     - read
     - 0
     - Windows closed, by a last cluster or by the 256-entry limit, modulo 65536
   * - 0x609
     - ``clusters``
     - read
     - 0
     - Cluster words accepted, modulo 65536
   * - 0x60A
     - ``overflows``
     - read
     - 0
     - Own records that reached index ``DEPTH`` or more, modulo 65536
   * - 0x60B
     - ``dropped``
     - read
     - 0
     - Copies dropped, modulo 65536

The tables live in SRAM. Their contents are undefined at power-up and are
kept through a reset. At reset the bounds make the window empty, so no record
is vetoed until they are written.


Ordering of requests
====================

Every accepted word takes effect in input order, as if words were handled one
at a time:

* A table or register write applies to every cluster accepted after it and to
  none accepted before it. A cluster reads its gain, theta and phi entries and
  the strip widths as they stand when it is accepted.
* The bounds of a window are those in force when its last cluster is
  accepted. A bounds write between two windows applies to the second.
* A read returns the value left by every earlier write, and no later one.
  Counters are read as they stand after every earlier word has been counted.
* A cluster and a configuration word never meet in one SRAM cycle, because the
  block accepts at most one word a cycle and each takes the tables' port in
  its own slot.
* Inside the list buffer a bank may be wanted in one cycle by the tile load,
  by a write from the input and by the collector. The load goes first, then
  the write, then the collector. The input gap before each load guarantees
  that no write ever meets a load, and the collector waits, so none of these
  meetings changes an output.
* Veto records go ahead of read replies at the output. Replies keep their own
  order.


Flow control
============

``in_ready`` is high only while every resource that the next word could take
has room: one free entry in each list bank, one free place in the reply queue
of four, and no input gap or closed window in force. A word's resources are
known from its own bits, so no accepted word is ever dropped or overwritten.

After the block accepts the last cluster of a window, ``in_ready`` stays low
until that window's input gap has passed. The gap is 8 cycles long and ends
the load of the window into the tiles; it starts in the cycle after the last
word at the earliest. So at most one closed window waits for the tiles, and
windows are taken no faster than the tiles take them. In steady state with
``out_ready`` high and windows of 64 words, one window is accepted every 72
cycles (64 input cycles and the 8-cycle gap). This is the period of windows
without reads, because a full reply queue holds the input until a reply can
leave. At full rate, windows of 56 clusters with 4 writes and 4 reads each
are up to 82 cycles apart, and 6 reads before each window of 64 clusters
give periods of up to 137 cycles.

A stall of ``out_ready`` holds records in the block. The tiles start a window
only while one of three flag slots in the collector is free, so a long stall
stops the tiles and then, once the lists are full, the input. Nothing is lost
or reordered by a stall of any length.

Latency: the last record of a window leaves at most 160 cycles after its
last cluster is accepted, provided that every window accepted since the block
last held no cluster, record or reply holds at most 64 clusters, their last
clusters are at least 72 cycles apart, and ``out_ready`` has been high since
then. A backlog left by a longer window or by a stall of ``out_ready`` is
worked off at about 8 cycles a window when the windows are spread over the
sectors, and is kept while every window fills one sector's list; this is
open item CR-2 of the design review.


Reset
=====

``rst_n`` is the only reset and the only asynchronous input. Its minimum low
time is 4 cycles of ``clk``.

* When ``rst_n`` falls, ``in_ready`` and ``out_valid`` fall at once, without a
  clock edge. No word is offered until the block is out of reset.
* Inside, the reset is asserted at the second rising edge after ``rst_n``
  falls and released at the fourth rising edge after it rises.
* The block takes a word on a copy of ``in_ready`` that changes only at
  clock edges, so a word offered at the first or second rising edge after
  ``rst_n`` falls can still be taken although ``in_ready`` is low (also at the
  third, when ``rst_n`` falls just before the first). A table write taken
  there is made in full, at its own address with its own data and mask, so
  the entry holds either its old or its new value. Every other word offered
  then has no effect and gets no reply. A sender that must be sure of such a
  write offers it again, or reads the entry back, after the reset.
* Every table write accepted before ``rst_n`` fell is completed. No table
  entry changes other than by these writes.
* ``in_valid`` and ``in_data`` must change only after rising edges of
  ``clk``, also while ``rst_n`` falls, because the block samples them at the
  edges after the fall. A sender that clears them asynchronously with
  ``rst_n`` can give a table write a partial address.
* Every cluster, window, record and reply in the block is discarded.
  ``mass_lo``, ``mass_hi``, ``strip[k]`` and the counters return to their
  reset values. The tables keep their contents.
* ``in_ready`` rises at the fifth rising edge after ``rst_n`` rises, and a word
  offered in that first cycle is accepted at the sixth.

In scan test (``test_mode`` = 1) the synchronizer is bypassed and ``rst_n``
resets the block directly.
