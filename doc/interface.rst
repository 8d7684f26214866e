Interface specification
=======================

The spmm engine multiplies one 1,024-row block of a sparse matrix by four
right-hand-side vectors in IEEE 754 single precision. The matrix arrives as a
stream of nonzero words, one 1,024-column tile after another. The x values of
each tile arrive on a separate fill stream, one column of four values a beat.
When the block's last tile has been multiplied, the four sums of each row leave
on the result stream, one row a beat. A register port on a separate clock gives
status, error flags and event counters.

The core runs on clk at 850 MHz. The register port runs on reg_clk at 200 MHz,
asynchronous to clk. The parameter ``FMA_DEPTH`` (4 to 6, default 4, set in a
build through the define ``SPMM_FMA_DEPTH``) sets the summation order and the
latency. Everything else seen at the ports is the same at all three depths.

The engine is delivered in two revisions, base and ECO. They differ only where
a fill write and a gather meet on one x bank, as given under Fill writes and
gathers on one bank, and in what follows from that for issue holds.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock
   * - rst_n
     - in
     - 1
     - none
     - Core reset, active low
   * - reg_clk
     - in
     - 1
     -
     - Register port clock
   * - reg_rst_n
     - in
     - 1
     - none
     - Register port reset, active low
   * - m_valid
     - in
     - 1
     - clk
     - Matrix stream word valid
   * - m_data
     - in
     - 64
     - clk
     - Nonzero word
   * - m_ready
     - out
     - 1
     - clk
     - Matrix stream ready
   * - xf_valid
     - in
     - 1
     - clk
     - Fill beat valid
   * - xf_data
     - in
     - 128
     - clk
     - One column of x, four values
   * - xf_ready
     - out
     - 1
     - clk
     - Fill ready
   * - yr_valid
     - out
     - 1
     - clk
     - Result beat valid
   * - yr_data
     - out
     - 128
     - clk
     - One row of y, four sums
   * - yr_ready
     - in
     - 1
     - clk
     - Result ready
   * - rp_req
     - in
     - 1
     - reg_clk
     - Register request
   * - rp_write
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - rp_addr
     - in
     - 6
     - reg_clk
     - Register word address
   * - rp_wdata
     - in
     - 32
     - reg_clk
     - Write data
   * - rp_ack
     - out
     - 1
     - reg_clk
     - Register acknowledge
   * - rp_rdata
     - out
     - 32
     - reg_clk
     - Read data
   * - scan_en
     - in
     - 1
     - clk, reg_clk
     - Scan shift enable, low in functional operation
   * - test_mode
     - in
     - 1
     - clk, reg_clk
     - Test mode, low in functional operation
   * - scan_in
     - in
     - 9
     - clk, reg_clk
     - Scan chain inputs
   * - scan_out
     - out
     - 9
     - clk, reg_clk
     - Scan chain outputs, without meaning in functional operation

In a 128-bit word (fill beat, result beat) vector k occupies bits [32k+31:32k],
for k = 0 to 3.


Stream transfers
----------------

The matrix, fill and result streams use valid and ready. A transfer takes place
at a rising edge of clk at which valid and ready are both high. m_ready,
xf_ready, yr_valid and yr_data are driven from flip-flops. Between its flip-flop
and the port, m_ready and xf_ready each pass only a gate with the synchronized
core reset, as described under Resets. Once the engine raises yr_valid, it keeps
yr_valid high and yr_data unchanged until the transfer takes place. m_valid
and xf_valid may fall again without a transfer.


Nonzero word
------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - value
     - Matrix entry, binary32
   * - 41:32
     - column
     - Column within the tile, 0 to 1,023
   * - 51:42
     - advance (a)
     - Rows to move the row pointer forward when the word opens a row
   * - 52
     - end of row (e)
     - The word is the last nonzero of its row
   * - 53
     - end of tile (t)
     - The word is the last word of its tile
   * - 54
     - end of block (b)
     - The word is the last word of its block
   * - 63:55
     - reserved
     - Must be zero

A well-formed tile opens its first row with the advance of its first word,
counted from row 0. Further nonzeros of the same row have advance 0. The word
after an end of row opens the row a rows further on, with a of at least 1, so
empty rows cost no word. The word that ends a tile also ends its row, and the
word that ends a block also ends its tile. Rows within a tile strictly increase.


Fill stream
-----------

A fill beat carries one column of the tile, with vector k of that column in bits
[32k+31:32k]. The fill of a tile is exactly 1,024 beats, columns 0 to 1,023 in
order. Tiles are filled in the order in which their words arrive on the matrix
stream. A tile with no nonzeros is sent neither as words nor as fill. Tiles are
counted across blocks. The fill that follows the last tile of a block belongs to
the first tile of the next block. Neither stream may wait for the other: the
fill is offered without waiting for words to be accepted, and the words without
waiting for a later tile's fill to be accepted.


Result stream
-------------

A block produces exactly 1,024 result beats, rows 0 to 1,023 in order. Beat r
carries the four sums of row r, vector k in bits [32k+31:32k]. A row with no
kept nonzero in the block reads +0 (0x00000000) in all four vectors. Blocks are
sent in the order in which they end.


Row decoding
------------

The decoder keeps two items of state for the current tile: the current row, and
whether a row is open. A row is open when the previous kept word of the tile did
not end its row. At the start of a tile the current row is 0 and no row is open.
Each word is processed by the following steps in order, where a, e, t and b are
its advance, end of row, end of tile and end of block.

1. If any reserved bit is set, the word is flagged RESERVED. The reserved bits
   have no other effect.
2. If b = 1 and t = 0, the word is flagged BLOCK_OPEN and t is taken as 1.
3. If t = 1 and e = 0, the word is flagged TILE_OPEN and e is taken as 1.
4. If a row is open and a is not 0, the word is flagged ADVANCE_OPEN and a is
   taken as 0. A word that finds a row open continues that row.
5. If no row is open and the word is not the first of its tile, an advance of 0
   is flagged ADVANCE_ZERO and taken as 1. The target row is a for the first
   word of a tile and the current row plus a otherwise. A target row above
   1,023 is flagged ROW_RANGE and the word is dropped. Otherwise the word opens
   the target row, becomes its first nonzero and sets the current row.
6. A kept word leaves its row open unless e = 1. With e = 1 it is the last
   nonzero of its row, and the row is written back.
7. If t = 1, the tile ends after the word. The next word is the first of a new
   tile. If b = 1, the block ends as well.

A dropped word is not multiplied and changes neither the current row nor the
open state, but its end of tile and end of block still take effect. A word that
is not dropped is kept. A word with several faults sets all of its flags and
counts once in ERROR_COUNT. The first word of a tile cannot be out of range,
because the advance is at most 1,023. Because an advance of 0 after an end of
row is taken as 1, rows strictly increase within a tile and no row is reopened.


Arithmetic
----------

All arithmetic is IEEE 754 binary32 with round to nearest even. The multiply-add
rounds once. Exception flags are not provided. The following rules override or
complete the standard.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - Subnormal input
     - Read as zero of the same sign
   * - Rounding
     - To a 24-bit significand with unbounded exponent
   * - Rounded magnitude of 2\ :sup:`128` or more
     - Infinity with the sign of the exact result
   * - Nonzero rounded magnitude below 2\ :sup:`-126`
     - Zero with the sign of the exact result
   * - x + (-x) for finite x
     - +0
   * - (+0) + (-0)
     - +0
   * - (-0) + (-0)
     - -0
   * - Product of two zeros
     - Zero with sign(a) xor sign(b)
   * - inf * 0, inf - inf
     - NaN
   * - Any NaN result
     - 0x7FC00000

The sums of a row are formed in D slots per vector, where D is FMA_DEPTH.
Nonzero i of the row counts only the row's kept words in stream order, from i =
0. It goes to slot i mod D. For vector k, slot j starts at +0 and runs the chain
``s[j] := fma(value[i], x[k][column[i]], s[j])`` over the row's nonzeros with i
mod D = j, in order. Here ``fma(a, b, c)`` is a * b + c with one rounding, and
``x[k][c]`` is vector k of fill beat c of the word's tile. A slot that no
nonzero reaches stays +0.

The slots and the row's seed are then added by a fixed tree. At each of its
three levels the tree adds adjacent pairs from the left, and an odd last element
passes through.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - FMA_DEPTH
     - Row result
   * - 4
     - ((s0 + s1) + (s2 + s3)) + seed
   * - 5
     - ((s0 + s1) + (s2 + s3)) + (s4 + seed)
   * - 6
     - ((s0 + s1) + (s2 + s3)) + ((s4 + s5) + seed)

The seed is +0 for all rows in the first tile of a block. In a later tile it is
the value written back for that row by the block's earlier tiles, or +0 if none
wrote it, because the row was cleared. The row result is written back to the y
store and becomes the seed of the row in the next tile of the block. After the
block's last tile the y store holds the block's results, which the drain sends.


x tile store and fill
---------------------

The x tile store has two buffers. Tiles are numbered from 0 since the last core
reset, and tile n uses buffer n mod 2. Column c of a tile is held in bank c mod
8 at address {buffer, c div 8}.

Fill beats enter a two-entry skid register, and xf_ready is high when the skid
has room. The head beat of the skid is written into its buffer in a cycle in
which that buffer is free for filling and no gather reads the same bank. A
buffer is free for filling from reset, and again from the cycle after the
gather of the last word of the tile that used it, which is the second cycle
after that word has issued. After its 1,024th beat has been
written the buffer is full, and the fill moves on to the other buffer. The fill
therefore runs at most one tile ahead of the tile being issued.


Fill writes and gathers on one bank
-----------------------------------

Each x bank is single-ported, so in one cycle it takes either one gather or
one fill write. A kept word gathers from bank c mod 8 of its column c in the
cycle after it issues. A dropped word gathers nothing. The head beat of the skid
is a pending fill write in each cycle in which its buffer is free for filling.
A pending write stays pending until it is performed or a core reset discards
it, because the skid and the buffer state change only with a performed write.

In a cycle in which a gather reads the bank of the pending fill write, the
gather wins and the write is denied. Each cycle with a denied write is counted
in FILL_WAIT_COUNT.

A denied write shows at the fill port while beats are offered. If a beat is
accepted in the first of k consecutive denials of a write, the skid holds two
beats from the next cycle until the cycle of the write, so xf_ready is low for
exactly k cycles.

Base revision
~~~~~~~~~~~~~

The gather always wins, and the write is performed in the first cycle in which
no gather reads its bank. The number of consecutive denials has no bound. A
tile whose kept words gather one bank in consecutive cycles blocks the fill
write to that bank until its words move to another bank or the tile ends. The
next tile's fill then falls behind, and issue holds the next tile's first word
until that fill is complete.

ECO revision
~~~~~~~~~~~~

The ECO revision counts the consecutive denials of the pending write in a 5-bit
register (denied_count in xbank_select). It is not visible at the register
port.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cycle
     - denied_count in the next cycle
   * - The pending fill write is denied
     - denied_count + 1
   * - The pending fill write is performed
     - 0
   * - No fill write is pending (skid empty, or its buffer not free)
     - 0
   * - The synchronized core reset is asserted
     - 0

The count never holds its value. A tile change does not act on it by itself.
The fill moves on to its next tile with a performed write, which clears the
count, and a change of the tile being issued leaves the count as it is.

When a pending write is denied while denied_count is 23, which is its 24th
consecutive denial, issue holds in that cycle a kept head word whose column lies
in the write's bank. In the next cycle no gather reads that bank, denied_count is
24, and the write is performed. A head word for another bank, a dropped head
word or no head word needs no hold, because none of them gathers from the bank
in the next cycle. A write is therefore denied at most 24 times in a row, and is
performed at the latest in the 25th cycle in which it is pending.

The hold is an issue hold like the others. It is counted once in HOLD_COUNT,
also when another rule holds the word in the same cycle, and it counts in H of
the latency bound, so each such hold adds one cycle to the bound. It holds
continuation words as well as the first word of a row.

With xf_valid high and the fill's buffer free, denied writes keep xf_ready low
for at most 25 consecutive cycles, and FILL_WAIT_COUNT grows by at most 24
between two performed writes. The 25th cycle occurs when the skid is already
full at the first denial, because xf_ready then rises only in the cycle after
the write. A tile whose words gather one bank in
every cycle lets one write through after each 24 denials, so the fill advances
by eight beats in every 32 cycles and issue loses one cycle in 32 to the hold.

The rate stated under Throughput applies to both revisions. The reference
workload gathers random columns, so a run of 24 denials is not expected there
and the ECO hold does not change its rate.


Issue
-----

All words, kept or dropped, pass issue in stream order, at most one word a
cycle. Issue holds the head word in the following cases and otherwise issues it.

* The x buffer of the word's tile is not yet full.
* The word is the first nonzero of a row, in a tile that is not the first of
  its block, and the y pair of its row is booked by a write-back in the cycle in
  which its seed read would take place. The word is also held while its row
  still has a write-back in flight that would land at or after that seed read,
  so that rows written back by earlier tiles land before the seed is read.
* The word is the first nonzero of a row and the seed queue is full.
* The word opens row r of block N+1 while block N is not yet drained and block
  N's drain has not yet read and cleared row r. This applies in all tiles of
  block N+1. After a core reset the reset clear takes the part of the previous
  block's drain, and a row can be opened once it has been cleared.
* The word belongs to a block while two earlier blocks are undrained. At most
  one block can therefore wait for its drain behind the running one.

Continuation words and dropped words are held only by the first and the last of
these rules. In the ECO revision issue also holds a kept word, continuation or
not, at the 24th consecutive denial of a fill write, as given under Fill writes
and gathers on one bank. A row is written into the y store a fixed number of
cycles after its last nonzero issues.


Drain and clear
---------------

The drain of block N starts when all of the following hold: the end-of-block
word of block N has issued, the write-back of the block's last row has landed,
and the drain of block N-1 has finished. The last write-back lands a fixed time
after the end-of-block word issues, also when that word was dropped. The drain
reads rows 0 to 1,023 in order and sends them on the result stream, one row a
beat. Each row is written to zero after it has been read. A block that ends
while the previous block's drain runs is pending until that drain finishes, and
its drain then starts at row 0. A drain finishes once its 1,024th beat has been
transferred and all of its rows have been written to zero.

After a lone end-of-block word that is also the last nonzero of its row, with no
hold and no earlier drain, yr_valid is first high, for row 0, FMA_DEPTH + 17
cycles after the word's acceptance, counted as under Latency, which is 21, 22
and 23 cycles at depths 4, 5 and 6.

After a core reset the y store is written to zero, all eight macros at addresses
0 to 255, four rows at each address. The reset clear starts when the
synchronized core reset ends and takes 256 cycles, one address a cycle. No word
issues before it ends, because the first tile's x buffer needs its 1,024 fill
beats first. STATUS.CLEARING is high until the clear has finished.


Register port
-------------

The register port is a four-phase handshake on reg_clk.

1. The master raises rp_req with rp_write, rp_addr and rp_wdata stable, and
   holds them stable while rp_req is high.
2. The engine performs the access and raises rp_ack. For a read, rp_rdata is
   valid when rp_ack rises. After a write, rp_rdata is 0.
3. The master lowers rp_req.
4. The engine lowers rp_ack.

A new request is taken only while rp_ack is low. rp_rdata holds its value until
the next access completes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x53504D31
     - Constant
   * - 0x01
     - STATUS
     - RO
     - none
     - Engine state, bits below
   * - 0x02
     - ERROR
     - RW1C
     - 0
     - Sticky malformed-word flags, bits below
   * - 0x03
     - ERROR_COUNT
     - RO
     - 0
     - Malformed words decoded, saturates at 0xFFFFFFFF
   * - 0x04
     - NONZERO_COUNT
     - RO
     - 0
     - Kept words issued (multiplied), wraps
   * - 0x05
     - ROW_COUNT
     - RO
     - 0
     - Rows written back, wraps
   * - 0x06
     - TILE_COUNT
     - RO
     - 0
     - Tiles ended, by a given or an implied end of tile, wraps
   * - 0x07
     - BLOCK_COUNT
     - RO
     - 0
     - Blocks whose drain has finished, wraps
   * - 0x08
     - HOLD_COUNT
     - RO
     - 0
     - Cycles in which issue held a valid head word, wraps
   * - 0x09
     - FILL_WAIT_COUNT
     - RO
     - 0
     - Cycles in which a fill write waited for a gather on its bank, wraps
   * - 0x0A
     - SCRATCH
     - RW
     - 0
     - No effect on the engine
   * - 0x0B
     - COUNTER_CLEAR
     - WO
     - none
     - Writing 1 to bit 0 clears ERROR_COUNT and the registers 0x04 to 0x09.
       Reads 0.
   * - 0x0C to 0x3F
     - none
     -
     -
     - Read 0, writes are ignored

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Set while
   * - 0
     - CLEARING
     - The reset clear of the y store runs
   * - 1
     - DRAINING
     - A drain has started and has not finished, also while yr_ready holds it
   * - 2
     - DRAIN_PENDING
     - An ended block waits for its drain to start
   * - 3
     - FIFO_EMPTY
     - The matrix FIFO is empty
   * - 4
     - IDLE
     - The FIFO is empty, no word is in the decoder, issue or FMA array, no
       write-back is in flight, no drain runs or is pending, and the reset clear
       has finished
   * - 31:5
     -
     - 0

.. list-table:: ERROR bits
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Flag
     - Word that sets it
   * - 0
     - ADVANCE_OPEN
     - Nonzero advance while a row is open
   * - 1
     - ADVANCE_ZERO
     - Advance 0 after an end of row
   * - 2
     - ROW_RANGE
     - Target row above 1,023
   * - 3
     - TILE_OPEN
     - End of tile without end of row
   * - 4
     - BLOCK_OPEN
     - End of block without end of tile
   * - 5
     - RESERVED
     - Nonzero reserved bits
   * - 31:6
     -
     - 0

Writing 1 to an ERROR bit clears it. The core copies a request into its own
registers in the cycle after it sees the request level, and performs the access
in the next cycle. A counter read returns the value of that cycle. Events reach
the counters one cycle after they happen, which cannot be seen at the register
port.


Resets
------

rst_n resets the core and reg_rst_n the register port. Both are active low and
asynchronous to the clocks. Each passes a separate reset synchronizer, made of
two synchronizing stages and an output register. Both clocks must run during
either reset, because all flip-flops have synchronous resets.

Each reset must stay low for at least 40 ns, which is 34 clk cycles and 8
reg_clk cycles, with both clocks running. This length covers the synchronizers
and the register-port handshake in both directions.

m_ready and xf_ready are low in each cycle in which the synchronized core reset
is asserted. They fall in the same cycle in which it asserts, so no transfer is
taken at the reset edge. yr_valid falls at the first clk edge after the
synchronized core reset asserts and stays low until the reset has ended. If
yr_ready is high at the edge at which yr_valid falls, that beat is transferred;
otherwise the offer ends without a transfer. m_ready and xf_ready rise within 8
clk cycles after rst_n rises. rp_ack is low in each cycle in which the
synchronized register port reset is asserted, and rp_rdata is 0 from the next
cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_n alone
     - Empties the matrix FIFO, the decoder, issue, the FMA array and both x
       buffers. Words and fill beats accepted before the reset are discarded.
       The next fill beat is column 0 of buffer 0, and the next word is the
       first word of a tile and of a block. A running drain and a pending drain
       are cancelled. ERROR, ERROR_COUNT, the counters and SCRATCH are cleared.
       The y store is then cleared as described under Drain and clear. A
       register access in progress is completed after the reset ends. Its write
       can take effect after the reset, and its read can return a value from
       before or after the reset.
   * - reg_rst_n alone
     - Returns the register port to idle with rp_ack low and rp_rdata 0. The
       core registers are unchanged. A core access that the core has already
       sampled completes, and its write takes effect. After the reset the port
       takes a new request only once the core has finished that access. A
       request that is high when the reset ends is taken as a new request.
   * - Both
     - Both effects.

The request held on the reg_clk side and the read data held on the core side
have no reset. A reset in one domain then cannot change data that the other
domain may be sampling.


Latency
-------

Without holds, a row is written into the y store FMA_DEPTH + 13 cycles after the
acceptance of its last nonzero on the matrix stream, which is 17, 18 and 19
cycles at depths 4, 5 and 6. The bound is 20 cycles for a word accepted while no
hold has occurred since the matrix FIFO was last empty, and each hold cycle
after that adds one cycle.

Formally, let the last nonzero of a row be accepted in cycle a and the row be
written back in cycle w. Let e be the last cycle at or before a in which the
FIFO (input register, macros and flop stage) was empty, and H the number of hold
cycles in [e, w]. Then w - a <= 20 + H. The RTL must check this bound with an
assertion at each write-back.


Throughput
----------

The reference workload is two blocks of four tiles, with 4,096 nonzeros a tile,
about four a row, and distinct random columns within each row. xf_valid and
yr_ready stay high. On this workload the rate of accepted nonzeros, counted from
the first to the last acceptance, is at least 0.9 a cycle.


Contention
----------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Fill write and gather on one x bank
     - The gather wins, and the fill write waits one cycle, counted in
       FILL_WAIT_COUNT. In the base revision this holds in every cycle. In the
       ECO revision it holds up to the write's 24th consecutive denial.
   * - Fill write at its 24th consecutive denial and a kept head word whose
       column lies in the write's bank (ECO revision)
     - The head word is held for that cycle, counted in HOLD_COUNT. In the
       next cycle no gather reads the bank, and the write is performed.
   * - Fill write at its 24th consecutive denial and a head word for another
       bank, a dropped head word or none (ECO revision)
     - Nothing is held. The write is performed in the next cycle.
   * - Fill write and a buffer still in use
     - The fill waits until the buffer is free for filling.
   * - Write-back, seed read, drain read or clear, and reset clear on one y
       pair
     - The write-back wins its pair. A seed read takes the cycle that issue
       booked, in which no write-back lands. Drain reads, drain clears and the
       reset clear take the cycles left over.
   * - Block ends while the previous block's drain runs
     - The ended block is pending until the running drain finishes, and its
       drain then starts at row 0. A third block's words wait while two blocks
       are undrained.
   * - yr_ready low and the next block's rows
     - The drain stops at its current row. A word of any tile of the next block
       that opens a row not yet read and cleared is held. The stopped block's
       results are unaffected.
   * - Counter increment and COUNTER_CLEAR in one cycle
     - The clear wins, and the counter reads 0 after that cycle.
   * - ERROR flag set and its write-1-to-clear in one cycle
     - The flag stays set.
   * - Register access and core reset
     - The access completes after the reset ends. A write to SCRATCH during a
       core reset leaves SCRATCH at 0 or at the written value, and a read
       returns a value from before or after the reset.
   * - Register port reset and a core access
     - An access already sampled by the core completes and its write takes
       effect. Whether an access not yet sampled is performed is free.
   * - Both resets together
     - Both effects. SCRATCH reads 0 or the value of a write in progress.
   * - Stream transfer and core reset
     - No word or fill beat is taken while the synchronized core reset is
       asserted. Beats accepted before it are discarded.
