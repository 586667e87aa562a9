========================
Erromango-LSU interface
========================

Erromango-LSU is the load-store address unit of one mainframe core. It has
two identical pipes. Each pipe adds a base, an index and a displacement to
form an effective address (EA), translates the EA in its TLB, looks the
result up in its copy of the L1 directory, and sends the data cache a
set index, an absolute address and a one-hot way select. When the data cache
returns the quadword, the pipe aligns the operand, extends it and predicts its
parity. If an operation cannot complete, it is replayed, and the issue unit
sends it again.

This document describes what you see at the ports and in the registers. It
gives enough detail for you to write a testbench from it alone. The
implementation is described in *Erromango-LSU plan*.

The top module is ``erromango_lsu``. Its parameter ``DIR_WAYS`` sets the
number of directory ways. The value is 8, and 6 must also elaborate. In port
names, P stands for the pipe number, 0 or 1 (``iss0_valid``, ``iss1_valid``).


Conventions
===========

The core clock ``clk`` has a period of 1111 ps (900 MHz). The register-port
clock ``rp_clk`` has a period of 5000 ps (200 MHz) and is asynchronous to
``clk``. ``rp_clk`` may stop while no register transfer is under way.

A signal "in cycle n" is driven after the rising edge that begins cycle n, and
its receiver samples it at the rising edge that ends cycle n. The issue, fill,
``err_ready`` and ``dcq`` inputs are synchronous to ``clk``, and the ``rp_*``
inputs are synchronous to ``rp_clk``. ``rst_n`` and ``rp_rst_n`` are
asynchronous. ``scan_en`` and ``test_mode`` are 0 in functional operation.

All parity in this design is odd parity. A parity bit is 1 when its byte
holds an even number of ones (``~^byte``), so the byte and its parity bit
together always hold an odd number of ones.

When a valid output is low, the fields that go with it are zero. This
covers the ``dcx`` index, the ``dca`` store, abs, abs_parity and way fields,
the ``res`` id, replay, cause, data and parity fields, and the ``err`` pipe,
id, cause, address, way and syndrome fields. ``rp_rdata`` is zero while
``rp_ack`` is low.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 12 62

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south-west corner
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - south-west corner
     - Core reset, active low, asserted asynchronously.
   * - ``rp_clk``
     - in
     - 1
     - south
     - Register-port clock.
   * - ``rp_rst_n``
     - in
     - 1
     - south
     - Register-port reset, active low, asserted asynchronously.

Issue port (per pipe)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``issP_valid``
     - in
     - 1
     - west
     - An operation is present.
   * - ``issP_id``
     - in
     - 6
     - west
     - Operation tag. It is returned on the result bus and in error reports.
       An operation keeps its tag on every resend until it completes or is
       split, and no two operations in flight carry the same tag (see
       `Queue full`_).
   * - ``issP_base``
     - in
     - 64
     - west
     - Base operand.
   * - ``issP_base_parity``
     - in
     - 8
     - west
     - Odd parity. Bit k covers ``base[8k+7:8k]``.
   * - ``issP_base_residue``
     - in
     - 4
     - west
     - Base modulo 15. The value 15 reads as 0.
   * - ``issP_index``
     - in
     - 64
     - west
     - Index operand.
   * - ``issP_index_parity``
     - in
     - 8
     - west
     - Odd parity per byte of the index.
   * - ``issP_index_residue``
     - in
     - 4
     - west
     - Index modulo 15. The value 15 reads as 0.
   * - ``issP_disp``
     - in
     - 20
     - west
     - Signed displacement.
   * - ``issP_mode``
     - in
     - 2
     - west
     - Addressing mode. 00 is 24-bit, 01 is 31-bit, 11 is 64-bit, and 10 is
       treated as 64-bit.
   * - ``issP_size``
     - in
     - 3
     - west
     - Byte count minus one (0 for 1 byte up to 7 for 8 bytes).
   * - ``issP_signed``
     - in
     - 1
     - west
     - Sign-extend the operand. It applies only to loads of 2 and 4 bytes and
       is ignored otherwise.
   * - ``issP_store``
     - in
     - 1
     - west
     - The operation is a store.

Data-cache ports (per pipe)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``dcxP_valid``
     - out
     - 1
     - east
     - Set index valid (cycle C2).
   * - ``dcxP_index``
     - out
     - 10
     - east
     - ``EA[13:4]``.
   * - ``dcaP_valid``
     - out
     - 1
     - east
     - Access valid (cycle C3). It is low for a replayed operation.
   * - ``dcaP_store``
     - out
     - 1
     - east
     - The access is a store.
   * - ``dcaP_abs``
     - out
     - 40
     - east
     - Absolute address.
   * - ``dcaP_abs_parity``
     - out
     - 5
     - east
     - Odd parity per byte of ``dcaP_abs``.
   * - ``dcaP_way``
     - out
     - ``DIR_WAYS``
     - east
     - One-hot way select.
   * - ``dcqP_data``
     - in
     - 128
     - east
     - Returned quadword (cycle C4). The byte at address offset k is
       ``data[8k+7:8k]``.
   * - ``dcqP_parity``
     - in
     - 16
     - east
     - Odd parity. Bit k covers byte k.

Result bus (per pipe)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``resP_valid``
     - out
     - 1
     - north
     - Result present (cycle C6).
   * - ``resP_id``
     - out
     - 6
     - north
     - Operation tag.
   * - ``resP_replay``
     - out
     - 1
     - north
     - The operation was not done, and the issue unit must send it again.
   * - ``resP_cause``
     - out
     - 4
     - north
     - Replay cause (see `Replay causes`_), 0 when the operation is not
       replayed.
   * - ``resP_data``
     - out
     - 64
     - north
     - Load data, or else the EA (see `Result data`_).
   * - ``resP_parity``
     - out
     - 8
     - north
     - Odd parity per byte of ``resP_data``, predicted.

Fill port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - south
     - A fill command is present.
   * - ``fill_ready``
     - out
     - 1
     - south
     - The fill port accepts a command.
   * - ``fill_command``
     - in
     - 3
     - south
     - Command (see `Fill port operation`_).
   * - ``fill_way``
     - in
     - 3
     - south
     - Directory way. The TLB way is ``fill_way[0]``.
   * - ``fill_index``
     - in
     - 7
     - south
     - TLB set. The directory set is ``fill_index[5:0]``.
   * - ``fill_vtag``
     - in
     - 45
     - south
     - ``EA[63:19]`` for TLB writes.
   * - ``fill_frame``
     - in
     - 28
     - south
     - Absolute address bits [39:12].

Error port
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``err_valid``
     - out
     - 1
     - south
     - An error report is present.
   * - ``err_ready``
     - in
     - 1
     - south
     - The consumer takes the report.
   * - ``err_pipe``
     - out
     - 1
     - south
     - Pipe number.
   * - ``err_id``
     - out
     - 6
     - south
     - Operation tag.
   * - ``err_cause``
     - out
     - 4
     - south
     - Cause code.
   * - ``err_address``
     - out
     - 64
     - south
     - EA of the operation.
   * - ``err_way``
     - out
     - 3
     - south
     - Way of the failing word (see `Error reports`_).
   * - ``err_syndrome``
     - out
     - 7
     - south
     - ECC syndrome (see `Error reports`_).

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``rp_req``
     - in
     - 1
     - south
     - Four-phase request.
   * - ``rp_write``
     - in
     - 1
     - south
     - 1 for a write, 0 for a read.
   * - ``rp_addr``
     - in
     - 8
     - south
     - Register word address.
   * - ``rp_wdata``
     - in
     - 32
     - south
     - Write data.
   * - ``rp_ack``
     - out
     - 1
     - south
     - Four-phase acknowledge.
   * - ``rp_rdata``
     - out
     - 32
     - south
     - Read data, valid while ``rp_ack`` is high.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also the test enable of the clock gates.
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode. The reset synchronizers are bypassed.
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs.


Pipeline
========

Each pipe is a fixed-latency pipeline without stalls. An operation is
accepted when ``issP_valid`` is high in a cycle C0 in which the core is out of
reset, and the issue port has no ready signal. Each pipe accepts one
operation per cycle, so the unit takes two operations per cycle. Each
accepted operation gives one result in C6, six cycles after C0, unless a core
reset intervenes.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Cycle
     - At the pins
     - Inside the pipe
   * - C0
     - Operands on ``issP_*``.
     - Operands are captured at the edge that ends C0.
   * - C1
     -
     - The EA is formed. The TLB and directory are read at the edge that
       ends C1. Operand parity is checked and the residue is predicted.
   * - C2
     - ``dcxP_valid`` and ``dcxP_index`` (``EA[13:4]``).
     - SEC-DED checks, TLB and directory compares, way select. The residue
       of the sum is checked.
   * - C3
     - ``dcaP_*`` if the operation is not replayed.
     - The replay decision is final. A report is queued and the counters
       count at the edge that ends C3.
   * - C4
     - ``dcqP_data`` and ``dcqP_parity``, sampled at the edge that ends C4.
     -
   * - C5
     -
     - The rotator aligns, extends and predicts parity.
   * - C6
     - ``resP_*``.
     -

The data cache pairs the set index of cycle n with the access of cycle n+1
and returns the quadword in cycle n+2. ``dcxP_valid`` is high in C2 of each
accepted operation. For an operation that is replayed with NOT_READY it may
be high or low. Only a high ``dcaP_valid`` commits an access, so a set index
with no access in the next cycle is dropped by the data cache. The pipe reads
``dcqP_data`` and ``dcqP_parity`` only at the end of C4 of a load that was not
replayed, and ignores them in all other cycles.

A store uses the same pipe up to C3 and drives ``dcaP_store`` = 1 with its
access. It takes no quadword, and its result in C6 has replay 0 and data
equal to the EA, unless the store is replayed.

The two pipes are independent. Two operations in one cycle to the same
address are both served. The LSU holds no store data, so it does not order a
store against a load. That order belongs to the issue unit and the data
cache.


Effective address
=================

The sum is ``base + index + sext64(disp)`` modulo 2^64. The EA is the sum with
bits masked by the addressing mode.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``issP_mode``
     - Mode
     - EA
   * - 00
     - 24-bit
     - ``EA[63:24]`` forced to 0
   * - 01
     - 31-bit
     - ``EA[63:31]`` forced to 0
   * - 10, 11
     - 64-bit
     - the sum

The SRAM indexes, the tag compare, ``dcxP_index``, ``dcaP_abs[11:0]``, the
error reports and ``resP_data`` of a replayed operation all use the EA. The
mask starts at bit 24, so ``EA[18:12]`` and ``EA[13:8]`` do not depend on the
mode.

Residue check
-------------

The residue of x is r(x) = x mod 15. The operand residue fields are read with
15 taken as 0. The predicted residue is

    (base_residue + index_residue + r_disp - k) mod 15

taken in the range 0 to 14, where r_disp is the sum of the five nibbles of
``disp[19:0]`` modulo 15, and k
(0, 1 or 2) is the number of carries out of bit 63. In other words,
base + index + sext64(disp), taken as an unbounded integer with
sext64(disp) read as an unsigned 64-bit value, equals sum + k * 2^64. The
actual residue is the sum of the 16 nibbles of the sum, before the mode mask,
modulo 15. If the two differ, the RESIDUE condition holds. Because the
prediction uses the residue fields, a residue field that does not match its
operand also fails the check.

For example, take base = 0xFFFF_FFFF_FFFF_FFF0 (residue 0), index = 0x20
(residue 2) and disp = 0xFFFF8 (-8, r_disp = 68 mod 15 = 8). The sum is 8 with
k = 2. The prediction is (0 + 2 + 8 - 2) mod 15 = 8, which matches the actual
residue of 8.

Operand parity
--------------

``base_parity[k]`` must equal ``~^base[8k+7:8k]``, and likewise for the
index. If any byte is bad, the OPERAND_PARITY condition holds. The
displacement has no parity.

Quadword crossing
-----------------

The CROSSING condition holds when ``EA[3:0] + size + 1 > 16``. For example,
an 8-byte operation at ``EA[3:0]`` = 0xC crosses. The issue unit then sends
it as two parts, 4 bytes at the EA and 4 bytes at EA + 4 (see *Erromango-LSU
integration notes*, section Issue unit). The condition applies to loads and
stores. The two parts must carry different ``issP_id`` values, so that their
results and error reports can be told apart.


TLB and directory
=================

Each pipe has its own copy of both structures. The fill port writes the two
copies together.

The TLB has 2 ways of 128 sets, indexed by ``EA[18:12]``. Each way has a tag
word and a data word, each of them a 64-bit SRAM word. The directory has
``DIR_WAYS`` ways of 64 sets, indexed by ``EA[13:8]``. Register file k
(k = 0 to ``DIR_WAYS``/2 - 1) holds way 2k in bits [31:0] and way 2k+1 in
bits [63:32] of each word. Each directory entry also has a state entry in
flip-flops.

Word layouts
------------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Word
     - Bits
     - Contents
   * - TLB tag word
     - [44:0]
     - vtag, ``EA[63:19]``
   * -
     - [45]
     - valid
   * -
     - [56:46]
     - 0
   * -
     - [63:57]
     - check bits [6:0] of the (64,57) code over [56:0]
   * - TLB data word
     - [27:0]
     - frame, absolute address [39:12]
   * -
     - [56:28]
     - 0
   * -
     - [63:57]
     - check bits [6:0] of the (64,57) code over [56:0]
   * - Directory half
     - [25:0]
     - absolute address [39:14]
   * -
     - [31:26]
     - check bits [5:0] of the (32,26) code over [25:0]
   * - Directory state entry
     - 4 bits
     - {valid, abs13, abs12, parity}, with parity = ``~(valid ^ abs13 ^ abs12)``

The invalid state codeword is valid 0, abs13 and abs12 00, and parity 1. The
all-zero word is a codeword of both SEC-DED codes. A TLB tag word of zero is
an invalid entry.

SEC-DED codes
-------------

Both codes are Hsiao codes built the same way. For the (64,57) code, the
column of data bit i (i = 0 to 56) is the i-th 7-bit value of odd weight 3 or
more, ordered by weight, and in increasing numerical order within each weight.
These are all 35 values of weight 3 (0x07, 0x0B, 0x0D up to 0x70), then all 21
values of weight 5 (0x1F up to 0x7C), and then 0x7F. Check bit j is the XOR of
the data bits whose column has bit j set, and the column of check bit j is
``1 << j``. The (32,26) code is the same with 6-bit values, which are the 20
values of weight 3 (0x07 up to 0x38) followed by the 6 values of weight 5
(0x1F up to 0x3E).

The syndrome is the stored check bits XOR the check bits recomputed from the
stored payload. Each odd-weight syndrome is the column of one bit.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Syndrome
     - Class
     - Meaning
   * - 0
     - clean
     -
   * - odd weight
     - single error, correctable
     - The bit whose column equals the syndrome is in error. A weight-1
       syndrome names a check bit.
   * - even weight, not 0
     - double error, uncorrectable
     -

The LSU corrects only the TLB valid bit, and only to qualify a hit. It never
writes a corrected word back. An error in a word that a lookup uses replays
the operation and is reported.

Lookup
------

In C2, each pipe evaluates the rules below for its operation. For TLB way t
(t = 0, 1):

- valid_t is tag word bit 45 after single-bit correction. For an
  uncorrectable word it is the raw bit.
- The way hits when valid_t = 1 and the raw tag bits [44:0] equal
  ``EA[63:19]``. Because the corrected valid bit qualifies the raw compare, a
  flipped valid bit of an invalid entry never hits.
- The tag word and data word of way t are used when valid_t = 1. A single or
  double error in a used word raises the flag of its class. An error in a
  word of an invalid way is ignored.

For directory way w and TLB way t, let frame_t be the raw data word [27:0] of
TLB way t.

- dmatch[t][w] holds when the state entry of w is valid, the raw half
  payload [25:0] of w equals ``frame_t[27:2]``, and {abs13, abs12} of the
  state entry equals ``frame_t[1:0]``.
- The hit vector is dmatch[t] of the one TLB way that hits.
- A directory half is used when its state entry is valid. A single or double
  error in a used half raises the flag of its class.
- State parity is checked on every entry of the set, whether valid or not.

The conditions of the operation, each evaluated independently, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Flag
     - Condition
   * - TLB_ECC_DOUBLE
     - A used TLB word has a double error.
   * - TLB_ECC_SINGLE
     - A used TLB word has a single error.
   * - TLB_MULTI
     - Both TLB ways hit.
   * - TLB_MISS
     - No TLB way hits.
   * - STATE_PARITY
     - A state entry of the set has bad parity.
   * - DIR_ECC_DOUBLE
     - A used directory half has a double error.
   * - DIR_ECC_SINGLE
     - A used directory half has a single error.
   * - DIR_MULTI
     - One TLB way hits and the hit vector has more than one bit set.
   * - DIR_MISS
     - One TLB way hits and the hit vector is zero.

If the operation is not replayed, ``dcaP_way`` is the hit vector and
``dcaP_abs`` is {frame_t, ``EA[11:0]``} of the way that hits.

The corrected valid bit decides whether a TLB way is invalid, and for an
uncorrectable tag word that is the raw bit. A double error that includes bit
45 of a valid entry therefore makes the entry read as invalid. Its words are
not used and no TLB_ECC_DOUBLE is raised, so a lookup of its page gets
TLB_MISS with no ECC report, while a page in the other way still hits. In an
invalid entry the same error makes the entry read as valid, and the lookup
raises TLB_ECC_DOUBLE. An error is ignored only in a way that reads as
invalid. When the core gets a TLB_MISS for a page that it holds as mapped
and whose TLB_WRITE has executed, it must rewrite that way in place. It must
not install a second copy (see `TLB copies`_).

State parity follows a different rule from the ECC. An SRAM word can have a
hard fault, which the core avoids by leaving the word invalid, so errors in
unused words are ignored. The state flip-flops have no such hard faults to
avoid, and the parity bit also covers the valid bit, so a valid bit that flips
to 0 is caught. An upset in the state bits of an unused entry therefore
replays every lookup of its set with STATE_PARITY until a fill rewrites the
entry. DIR_INVALIDATE or DIR_INVALIDATE_ALL rewrites it without making it
valid.

Aliasing rule
-------------

An absolute line may be valid in at most one directory entry of a pipe at a
time, across the four sets that it can occupy (the four values of
``EA[13:12]``). Before the core fills a line into another set or way, it must
invalidate the old entry through the fill port. This rule binds the core. The
LSU does not check it. Two valid ways with the same line in one set give
DIR_MULTI. A line that is valid in two different sets is not detected, and
the data cache can then return stale data.

An access that hit the old entry can still be sent up to cycle W of the
DIR_INVALIDATE (see `Fill against lookup`_). The core must not copy the line
into another set before the access of that cycle W has been served. Otherwise
a store through the old entry can update the old copy after the line has been
copied, and a later load from the new set returns old data.

TLB copies
----------

A page may be valid in at most one TLB way of its set. This is the TLB
counterpart of the aliasing rule and binds the core in the same way. A page
that is valid in both ways gives TLB_MULTI on every lookup of the page. Each
replay pushes its own report (see `Error reports`_), so one miss can be
reported several times before its TLB_WRITE executes. A core that installs
the page for every TLB_MISS report creates a second copy.


Replay causes
=============

When more than one condition holds, the lowest non-zero code wins. An
operation that is replayed with NOT_READY is not evaluated further. The
"Counter" column names the counter of `Counters`_ that counts the cause,
besides "operations" and "replays".

.. list-table::
   :header-rows: 1
   :widths: 7 20 43 10 20

   * - Code
     - Name
     - Condition
     - Reported
     - Counter
   * - 0
     - NONE
     - No replay.
     - no
     -
   * - 1
     - NOT_READY
     - ``fill_ready`` was low in the operation's C0 (initialization sweep).
     - no
     -
   * - 2
     - OPERAND_PARITY
     - A base or index byte has bad parity.
     - yes
     - parity errors
   * - 3
     - RESIDUE
     - The residue check failed.
     - yes
     - residue errors
   * - 4
     - FILL_COLLISION
     - A fill command collides with the lookup (`Fill against lookup`_).
     - no
     -
   * - 5
     - TLB_ECC_DOUBLE
     - See `Lookup`_.
     - yes
     - uncorrectable ECC
   * - 6
     - TLB_ECC_SINGLE
     -
     - yes
     - correctable ECC
   * - 7
     - TLB_MULTI
     -
     - yes
     -
   * - 8
     - TLB_MISS
     -
     - yes
     - TLB misses
   * - 9
     - STATE_PARITY
     -
     - yes
     - parity errors
   * - 10
     - DIR_ECC_DOUBLE
     -
     - yes
     - uncorrectable ECC
   * - 11
     - DIR_ECC_SINGLE
     -
     - yes
     - correctable ECC
   * - 12
     - DIR_MULTI
     -
     - yes
     -
   * - 13
     - DIR_MISS
     -
     - yes
     - directory misses
   * - 14
     - CROSSING
     - ``EA[3:0] + size + 1 > 16``.
     - yes
     -
   * - 15
     - reserved
     - Never produced.
     -
     -

Stores go through the same checks as loads and can be replayed with any
cause.

Forward progress
----------------

The LSU replays an operation until the TLB and the directory let it
complete. It does not ensure progress by itself. The core must hold an entry
that it has filled for a missing operation until that operation completes or
is split. Otherwise two operations that need one entry, such as two lines of
one directory set or two synonyms of one line under the aliasing rule, can
take the entry from each other without end.


Result data
===========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Operation
     - ``resP_data``
     - ``resP_parity``
   * - Load, not replayed
     - rotator output
     - predicted, see below
   * - Store, not replayed
     - EA
     - odd parity of each EA byte
   * - Replayed (any cause)
     - EA
     - odd parity of each EA byte

The operand is big-endian within the quadword, and the bus is little-endian.
Let n = size + 1 and o = ``EA[3:0]`` (o + n is at most 16 for a load that is
not replayed). The memory byte at address offset o + j (j = 0 to n - 1) is
dcq byte o + j, and it becomes result byte n - 1 - j. The byte at the lowest
address is therefore the most significant. Result byte b is
``resP_data[8b+7:8b]``, and its parity is ``resP_parity[b]``. A loaded byte
carries its dcq parity bit through unchanged. The LSU does not check the
return parity, because the consumer of the result does.

Extension bytes are bytes b = n to 7, and they are filled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Load
     - Extension byte
     - Its parity bit
   * - ``issP_signed`` = 1 and n = 2 or 4
     - ``{8{s}}``
     - ``~s``
   * - All others
     - 0x00
     - 1

Here s is bit 7 of result byte n - 1, which is the byte at the lowest
address. Byte loads and loads of 3, 5, 6 and 7 bytes (the parts of a split
operation) are zero-extended.

For example, take a signed 2-byte load (size 1) at ``EA[3:0]`` = 5 where dcq
byte 5 is 0x80 and byte 6 is 0x01. The result is 0xFFFF_FFFF_FFFF_8001.
``resP_parity[1]`` is ``dcqP_parity[5]``, ``resP_parity[0]`` is
``dcqP_parity[6]``, and ``resP_parity[7:2]`` is 0 (the complement of s = 1).


Fill port operation
===================

A command transfers at a rising ``clk`` edge at which ``fill_valid`` and
``fill_ready`` are both high. The cycle that this edge ends is cycle A. The
command is executed in the next cycle, W = A + 1. The encoded words are at
the SRAM pins during W and are written at the edge that ends W, and directory
state entries change at that same edge. Both pipes' copies are written in the
same cycle, and the ECC is encoded once. After the initialization sweep,
``fill_ready`` is high in each cycle in which the core is out of reset, so the
port accepts one command per cycle. Commands execute in the order of
transfer, and no two commands share a W.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Command
     - Effect, in both pipes
   * - 0
     - TLB_WRITE
     - In way ``fill_way[0]`` of set ``fill_index``, the tag word becomes
       {valid 1, ``fill_vtag``} and the data word becomes {``fill_frame``}.
   * - 1
     - TLB_INVALIDATE
     - In way ``fill_way[0]`` of set ``fill_index``, the tag word becomes
       {valid 0, ``fill_vtag``}. The data word is unchanged.
   * - 2
     - DIR_WRITE
     - In way ``fill_way`` of set ``fill_index[5:0]``, the half becomes
       ``fill_frame[27:2]`` with its check bits, and the state entry becomes
       {1, ``fill_frame[1:0]``, parity}.
   * - 3
     - DIR_INVALIDATE
     - The state entry of way ``fill_way`` in set ``fill_index[5:0]`` becomes
       the invalid codeword. The register file is unchanged.
   * - 4
     - DIR_INVALIDATE_ALL
     - All state entries of all sets become the invalid codeword.
   * - 5 to 7
     - reserved
     - Accepted, with no effect.

Fields that a command does not name are ignored. A DIR_WRITE or
DIR_INVALIDATE with ``fill_way`` of ``DIR_WAYS`` or more is accepted and has
no effect. With ``DIR_WAYS`` = 8 this case cannot arise.

Fill against lookup
-------------------

The table gives the outcome for a lookup according to its C1 relative to the
W of a fill command. In terms of the pins, a lookup's C1 = W when the
operation's C0 is the cycle A in which the command transferred. "Old" means
that the lookup sees the contents from before the command, and "new" means
that it sees them from after.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 14 20

   * - Lookup C1
     - Operation C0
     - TLB_WRITE or TLB_INVALIDATE (TLB SRAM port, any set, both pipes)
     - DIR_WRITE or DIR_INVALIDATE to set s, lookup of set s
     - same, lookup of another set
     - DIR_INVALIDATE_ALL (every set)
   * - W - 2 or earlier
     - A - 2 or earlier
     - old
     - old
     - unaffected
     - old
   * - W - 1
     - A - 1
     - old
     - FILL_COLLISION
     - unaffected
     - FILL_COLLISION
   * - W
     - A
     - FILL_COLLISION
     - FILL_COLLISION
     - unaffected
     - FILL_COLLISION
   * - W + 1 or later
     - A + 1 or later
     - new
     - new
     - unaffected
     - new

A TLB command takes the single port of the TLB SRAMs during W, so every
lookup of both pipes whose C1 = W is replayed, whatever its set. It does not
affect the directory. A directory command does not affect the TLB. A lookup
that collides with two commands (for example, with a TLB command in its C1
and a directory command to its set in its C2) is replayed with
FILL_COLLISION once. For a reserved command, and for a directory command
whose way is out of range, the lookups that would collide with a directory
command to set ``fill_index[5:0]`` may or may not be replayed with
FILL_COLLISION. The choice is free.

A lookup of set s with C1 = W - 1 of a directory command would see the old
contents in full even without its replay. It is replayed for the data cache
and the core. Without the replay, it would hit the old entry and send its
access in W + 1, after the entry changed at the end of W. With it, the last
access that can name the old contents of an entry is sent in W, by a lookup
with C1 = W - 2, and its quadword returns in W + 1. The data cache must keep
the old line in that way until it has returned this quadword, and the core
must not load another line into the way before the access of cycle W has
been served.

A TLB command replays only C1 = W. A lookup with C1 = W - 1 of a
TLB_INVALIDATE, or of a TLB_WRITE that replaces a translation, still uses the
old translation. It sends its access in W + 1 and its result in W + 4. When
the core retires a translation, it must allow for this access, for example
by reusing the frame no earlier than 5 cycles after W.


Initialization sweep
====================

The core reset leaves the SRAM contents undefined, so a sweep writes them
after each core reset. The sweep starts in the first cycle after the
internal core reset ends and lasts 128 cycles. In sweep cycle i it writes
all-zero words to TLB set i in all four TLB SRAMs of both pipes. For i < 64,
it also writes word i of all directory register files with the full mask.
The core reset itself clears the directory state to the invalid codeword.
After the sweep, the TLB and the directory hold no valid entry.

The internal core reset ends at the 2nd or 3rd rising ``clk`` edge after
``rst_n`` rises. It is the 3rd when ``rst_n`` rises too close to the 1st edge
to be sampled there. In test mode the cycle in which ``rst_n`` rises is
sweep cycle 0. ``fill_ready`` rises in the cycle after the last sweep
write. The first fill can therefore transfer at the 131st or 132nd rising
edge after ``rst_n`` rises. A testbench waits for ``fill_ready`` rather than
counting edges.

An operation that is presented in a C0 cycle in which ``fill_ready`` is low,
with the core out of reset, is accepted and replayed with NOT_READY. The
first operation presented in a cycle in which ``fill_ready`` is high is
looked up normally.


Error reports
=============

For each replayed operation whose cause is reported (see `Replay causes`_), a
report is pushed into a queue at the edge that ends C3. The queue has 4
entries. Each cycle it takes up to two pushes and one pop, as `Queue full`_
describes. ``err_valid`` is high while the queue is not empty and the core is
out of reset. The fields are driven from the head entry. A report transfers at
a rising edge at which ``err_valid`` and ``err_ready`` are both high, and the
next report is at the head in the following cycle. If the queue was empty, a
report is on the port from C4 of its operation. An operation's report can
therefore arrive before its result on the result bus, after it, or never.
Reports are not merged. Each replay pushes its own report, so an operation
that misses and is sent again before the core's fill executes is reported once
for each replay.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Contents
   * - ``err_pipe``
     - Pipe of the operation.
   * - ``err_id``
     - ``issP_id`` of the operation.
   * - ``err_cause``
     - The replay cause.
   * - ``err_address``
     - EA of the operation.
   * - ``err_way``, ``err_syndrome``
     - Depend on the cause, see the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Cause
     - ``err_way``
     - ``err_syndrome``
   * - TLB_ECC_DOUBLE, TLB_ECC_SINGLE
     - {0, is_data_word, TLB way} of the first used word with an error of
       the reported class, in the order tag 0, data 0, tag 1, data 1.
     - The 7-bit syndrome of that word.
   * - DIR_ECC_DOUBLE, DIR_ECC_SINGLE
     - The lowest used way with an error of the reported class.
     - {0, 6-bit syndrome of that half}.
   * - STATE_PARITY
     - The lowest way with a state parity error.
     - 0
   * - All other reported causes
     - 0
     - 0

Queue full
----------

Free space is judged before the pop of the same cycle, so an entry that the
pop frees in that cycle does not count as free. A report that does not enter
is counted in DROPPED_REPORTS, and its operation is still replayed on the
result bus.

Each ``issP_id`` value has one dropped mark, shared by both pipes, and the
core reset clears them all.

- A dropped report sets the mark of its id, unless its cause is CROSSING,
  because a crossing operation comes back as two parts.
- The mark is cleared when a report with that id enters the queue, and when
  an operation with that id completes or is replayed with CROSSING, on
  either pipe. Replays with NOT_READY and FILL_COLLISION leave it as it is.
  A clear wins over a set of the same id in the same cycle.
- A mark set while an older mark is left is newer. At the end of a cycle in
  which no older mark is left, every mark becomes older.

A report ranks by the mark of its id: an older mark first, a newer mark
second and no mark last. The reports of a cycle are taken in rank order, the
favored pipe's first between equal ranks, and each enters if the queue has
room for it, as the next table gives. While an older mark is left, the last
free entry is thus kept for a report with an older mark, even when no such
report arrives in that cycle. When both pipes report with equal ranks and
exactly one report enters, the other pipe is favored next. The core reset
makes pipe 0 the favored pipe. When both reports enter, pipe 0's goes ahead
of pipe 1's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Report
     - No older mark left
     - An older mark left
   * - With an older mark
     - (cannot occur)
     - Enters while a free entry is left.
   * - Without an older mark
     - Enters while a free entry is left.
     - Enters while two free entries are left, counting out any that a
       report without an older mark took in the same cycle.

Put another way, while an older mark is left the reports without one can
take every free entry but one, and a report with an older mark can take any
free entry. With none free, every report is dropped, even when the head
leaves in that cycle.

Each transfer frees an entry, and while an older mark is left only a report
with an older mark can fill the last one. A report with an older mark is
therefore dropped only when the queue is full or when another report with an
older mark enters in that cycle, and each report with an older mark that
enters clears its mark, which does not become older again until every older
mark has cleared. So while the consumer keeps taking reports, at whatever
rate, an operation that keeps being resent, on either pipe, and keeps
reporting gets a report into the queue within a bounded number of its
replays. The bound grows with the number of operations that hold marks, with
the longest gap between the consumer's transfers, and with the time that the
issue unit takes to resend the operations whose marks are older. It needs
each operation to keep its ``issP_id`` until it completes or is split, with
no other operation in flight carrying that id (see *Erromango-LSU
integration notes*, section Issue unit). An operation that is never resent,
against that section, keeps its mark until the core reset or until its id
is reused by an operation that completes or whose report enters. While that
mark is older, the queue keeps one entry for it and no newer mark becomes
older.

For example, take a full queue, no marks and pipe 0 favored, with the
consumer taking a report in cycles 1 and 4 only. A, C, L and X are
operations of different ids. Each row is one cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 14 14 34

   * - Cycle
     - Pipe 0
     - Pipe 1
     - Free
     - Enters
     - Dropped
     - Marks after the cycle
   * - 1
     - A
     - C
     - 0
     - none
     - A, C
     - A and C older (no older mark was left)
   * - 2
     - L
     - none
     - 1
     - none (the entry is kept)
     - L
     - A and C older, L newer
   * - 3
     - none
     - C
     - 1
     - C
     - none
     - A older, L newer
   * - 4
     - A
     - none
     - 0
     - none
     - A
     - A older, L newer
   * - 5
     - L
     - X
     - 1
     - none (the entry is kept)
     - L, X
     - A older, L and X newer
   * - 6
     - A
     - none
     - 1
     - A
     - none
     - L and X older

DROPPED_REPORTS counts 2 in cycle 1, 1 in cycles 2 and 4, and 2 in cycle 5.
The favored pipe stays pipe 0, because no cycle has two reports of equal
rank of which exactly one enters.


Register port
=============

Handshake
---------

The register port is a four-phase handshake on ``rp_clk``.

1. The host raises ``rp_req``, holding ``rp_write``, ``rp_addr`` and
   ``rp_wdata`` stable.
2. The LSU performs the access and raises ``rp_ack``. For a read,
   ``rp_rdata`` is valid while ``rp_ack`` is high.
3. The host drops ``rp_req``.
4. The LSU drops ``rp_ack``. The host may raise ``rp_req`` for the next
   access once ``rp_ack`` is low.

The request fields must stay stable from the rise of ``rp_req`` until
``rp_ack`` rises. ``rp_rdata`` is not specified during a write
acknowledge. The latency has no fixed value, because the request and the
acknowledge cross between the clocks through two-flop synchronizers. With
both clocks running and the core out of reset, ``rp_ack`` rises within 10
``rp_clk`` cycles of ``rp_req`` and falls within 10 ``rp_clk`` cycles of
``rp_req`` falling.

Register map
------------

Registers are 32 bits wide, and ``rp_addr`` is the word address. Addresses
that are not listed read 0, and writes to them are ignored. Bits that are not
listed read 0. The core reset sets the registers to the values given. The
register-port reset does not change them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4C530108
     - 0x4C5301 followed by ``DIR_WAYS`` in the low byte (0x4C530106 when
       ``DIR_WAYS`` = 6).
   * - 0x01
     - STATUS
     - RO
     - 0x00000000
     - Bit 0 is ready (sweep done). Bit 1 is injection armed. Bits [4:2]
       are the error queue occupancy, 0 to 4.
   * - 0x02
     - INJECT_CONTROL
     - RW
     - 0x00000000
     - Bit 0 arm, bit 1 pipe 0 copy, bit 2 pipe 1 copy, bit 3 TLB tag word,
       bit 4 TLB data word, bit 5 directory state parity.
   * - 0x03
     - INJECT_MASK_LOW
     - RW
     - 0x00000000
     - Injection mask bits [31:0].
   * - 0x04
     - INJECT_MASK_HIGH
     - RW
     - 0x00000000
     - Injection mask bits [63:32].
   * - 0x05
     - DROPPED_REPORTS
     - RW
     - 0x00000000
     - Number of dropped error reports. 32 bits, wraps around.
   * - 0x10 + 8p + k
     - counter k of pipe p
     - RW
     - 0x00000000
     - See `Counters`_. Pipe 0 uses 0x10 to 0x17 and pipe 1 uses 0x18 to
       0x1F.

Error injection
---------------

While arm is 1, the next accepted fill with command 0 to 3 consumes the arm,
and arm clears at the edge that ends the fill's W. Only that one fill is
injected, even when another fill follows it in the next cycle. Commands 4 to
7 do not consume the arm. In the pipe copies selected by bits 1 and 2, the
consuming fill is changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Injection
   * - TLB_WRITE
     - The stored tag word is XORed with the 64-bit mask if bit 3 is set,
       and the stored data word if bit 4 is set.
   * - TLB_INVALIDATE
     - The stored tag word is XORed with the mask if bit 3 is set.
   * - DIR_WRITE
     - The stored 32-bit half is XORed with mask bits [31:0]. The state
       entry's parity bit is inverted if bit 5 is set.
   * - DIR_INVALIDATE
     - The state entry's parity bit is inverted if bit 5 is set.

Mask bit i flips bit i of the stored word, so mask bits [63:57] of a TLB word
and [31:26] of a directory half flip check bits. If neither pipe bit is set,
the arm is consumed and nothing is flipped. A DIR_INVALIDATE with bit 5 set
leaves an entry that fails STATE_PARITY on every lookup of its set until the
entry is written again.

If a register write to INJECT_CONTROL is performed in the cycle in which a
fill consumes the arm, the written value stands. A write to INJECT_CONTROL
or to a mask register that is performed while the consuming fill is in its A
or W cycle may or may not apply to that fill, and the choice is free. At the
pins you cannot see the cycle in which an access is performed (see `Access
timing`_), so change the injection registers only while no armed injection
can be consumed.

Counters
--------

Each counter is 32 bits wide and wraps around. Each accepted operation
counts once in "operations" at the end of its C3. The other counters count
the operation's final cause, as the table of `Replay causes`_ shows.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - k
     - Counter
     - Counts each operation whose final cause is
   * - 0
     - operations
     - any, including 0
   * - 1
     - TLB misses
     - 8
   * - 2
     - directory misses
     - 13
   * - 3
     - correctable ECC
     - 6 or 11
   * - 4
     - uncorrectable ECC
     - 5 or 10
   * - 5
     - parity errors
     - 2 or 9
   * - 6
     - residue errors
     - 3
   * - 7
     - replays
     - any non-zero cause

A condition that a lower cause masks is not counted. DROPPED_REPORTS counts
each dropped report, so two drops in one cycle add 2.

Access timing
-------------

The core side performs each access in one ``clk`` cycle. That cycle lies
between the ``rp_clk`` edge at which ``rp_req`` is first sampled high and the
rise of ``rp_ack``, and which cycle it is within that window is free.

- A read returns the register's value in one cycle of the window. A counter
  read returns at least the count from before ``rp_req`` rose and at most the
  count when ``rp_ack`` rose.
- A write loads the register in one cycle of the window. If a counter event
  occurs in that same cycle, the write wins and the event is lost. Events
  before that cycle are overwritten, and events after it count up from the
  written value.
- Accesses do not overlap, because the handshake lets only one transfer be
  under way at a time.


Resets
======

Each clock domain has a reset synchronizer that asserts asynchronously and
releases synchronously. While a domain is in reset, no port accepts a
transfer into it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` (core)
     - ``rp_rst_n`` (register port)
   * - Minimum low time
     - 4 ``clk`` cycles. ``rp_clk`` may run or stop, once the power-up rule
       of the ``rp_rst_n`` column has been met.
     - 4 ``rp_clk`` cycles, with ``clk`` running. After power-up, this
       length must be met, with ``rp_clk`` running, before ``rst_n``
       rises.
   * - Clears
     - Pipes, error queue, registers and counters, injection, fill port,
       directory state. The sweep then runs.
     - The ``rp_clk`` side of the register port.
   * - Outputs during reset
     - ``fill_ready`` and ``err_valid`` fall as soon as ``rst_n`` falls.
       The data-cache outputs and the result bus are 0 from the first
       ``clk`` edge in reset on.
     - ``rp_ack`` and ``rp_rdata`` fall to 0 as soon as ``rp_rst_n``
       falls.
   * - Ports closed
     - Issue (no operation is captured), fill, error. Register accesses wait.
     - Register port.
   * - First transfer after release
     - An operation captured at the 5th rising ``clk`` edge after ``rst_n``
       rises, or later. A fill when ``fill_ready`` is high.
     - ``rp_req`` may rise from the 3rd rising ``rp_clk`` edge after
       ``rp_rst_n`` rises.

Core reset alone
----------------

Operations in flight when the core reset asserts give no result. An access
or a result that is being driven when ``rst_n`` falls may end at once or at
the end of that cycle, and the choice is free. No later access or result
appears. The state of a fill in its W cycle when the reset asserts does not
matter, because the sweep rewrites all words and the reset clears the
directory state. Queued error reports are lost and are
not counted as dropped.

The issue unit must hold ``issP_valid`` low while ``rst_n`` is low and for 4
``clk`` cycles after it rises. The first permitted issue cycle is the one
that ends at the 5th rising ``clk`` edge after ``rst_n`` rises, and an
operation presented then is captured at that edge. That operation is
replayed with NOT_READY, because the sweep is still running.

A register-port transfer that is not yet acknowledged when the core reset
asserts, or that starts during it, is acknowledged within 10 ``rp_clk``
cycles after ``rst_n`` rises, with both clocks running, unless the core side
had already made its access before the reset asserted. The core reset does
not clear the core side of the handshake, so the acknowledge of that access
is kept through the reset until the ``rp_clk`` side has taken it. The access
is not made again, its read data does not change, and ``rp_ack`` can rise
while the core reset is still asserted. The core side makes its access no
earlier than 2 ``clk`` cycles after ``rp_req`` rises, so a transfer whose
``rp_req`` rose less than 2 ``clk`` cycles before ``rst_n`` fell is never
acknowledged during the reset. A write in a transfer that is under way when
the reset asserts leaves the register at its reset value or at its written
value, and either may happen. A read returns a value that the register held
at some time during the transfer.

Register-port reset alone
-------------------------

The ``rp_clk`` side is cleared, ``rp_ack`` drops at once and a request under
way is abandoned. The core side returns to idle by itself within a few
``clk`` cycles, which the minimum length of ``rp_rst_n`` covers while ``clk``
runs. A write whose request had already reached the core side may be
performed. The host must hold ``rp_req`` low while ``rp_rst_n`` is low. It
may raise ``rp_req`` again in the cycle that begins at the 3rd rising
``rp_clk`` edge after ``rp_rst_n`` rises, or later. The core domain, the
registers and the counters are not affected.

Both resets
-----------

When both resets are low together, in any overlap, each must meet its own
minimum length, and the longer of the two sets the total. After release, the
rules of each reset alone apply, each in its domain.


Scan and test
=============

In functional operation ``scan_en`` and ``test_mode`` are 0. When ``scan_en``
is 1, all clock gates are open, the TLB SRAM chip and write enables are held
off, and the register-file read and write enables are held off. When
``test_mode`` is 1, both reset synchronizers are bypassed, and each reset pin
drives its internal reset directly. The netlist holds 16 scan chains, 15 on
``clk`` and 1 on ``rp_clk``, stitched by the implementation flow. In the RTL
there are no chains, ``scan_out`` is 0 and ``scan_in`` is not read.
