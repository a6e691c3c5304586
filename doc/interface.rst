colobus_spg interface
=====================

colobus_spg takes the combined channel responses of one TD-SCDMA uplink
timeslot over the response link and returns, over the solver link, the lower
triangle of the 16 x 16 Hermitian correlation block of each of the 32
frequency bins. This page gives everything that is seen at the ports and in
the ring register, to the bit and to the cycle where it matters. You can
build a testbench from it alone. The arithmetic is also coded in the
reference model (``model/spg_model.py``), which follows this page exactly.

Ports
-----

Every port is timed on the rising edge of its clock. Signals are active high
unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - main clock, 120 MHz (8.333 ns)
   * - rst_n
     - in
     - 1
     - async
     - main reset, asserted low asynchronously, released through a
       two-stage synchronizer on clk
   * - resp_valid
     - in
     - 1
     - clk
     - a response beat is offered
   * - resp_data
     - in
     - 40
     - clk
     - two chips, see `Response link`_
   * - resp_last
     - in
     - 1
     - clk
     - the beat is the last one of a burst
   * - resp_ready
     - out
     - 1
     - clk
     - the block takes the beat at this edge
   * - sol_valid
     - out
     - 1
     - clk
     - an entry is offered to the solver
   * - sol_data
     - out
     - 32
     - clk
     - entry, Q in [31:16] and I in [15:0]
   * - sol_bin
     - out
     - 5
     - clk
     - frequency bin k of the entry
   * - sol_index
     - out
     - 8
     - clk
     - lower-triangle index e of the entry
   * - sol_ready
     - in
     - 1
     - clk
     - the solver takes the entry at this edge
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, asserted low asynchronously, released through a
       two-stage synchronizer on ring_clk
   * - ring_in
     - in
     - 1
     - ring_clk
     - serial data from the previous block of the ring
   * - ring_shift
     - in
     - 1
     - ring_clk
     - shift the ring segment by one bit
   * - ring_update
     - in
     - 1
     - ring_clk
     - take the segment's configuration and capture the status
   * - ring_out
     - out
     - 1
     - ring_clk
     - serial data to the next block of the ring
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - static
     - forces clock gates on and bypasses reset synchronizers, 0 in
       functional mode
   * - scan_in
     - in
     - 9
     - clk, ring_clk
     - scan chain inputs, chains 0 to 7 on clk, chain 8 on ring_clk
   * - scan_out
     - out
     - 9
     - clk, ring_clk
     - scan chain outputs, low in the RTL until the chains are stitched

In functional mode scan_en and test_mode are held at 0 and scan_in is
ignored.

Data formats
------------

A chip, a folded sample and a response sample are complex numbers with a
10-bit two's complement real part (I) and imaginary part (Q). A chip occupies
20 bits with I in bits [9:0] and Q in bits [19:10]. A solver entry has 16-bit
two's complement I in sol_data[15:0] and Q in sol_data[31:16].

Configuration
-------------

The configuration has three fields. It comes from the ring (see `Register
ring`_) and holds these values after ring_rst_n.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
     - default
   * - CODES_M1
     - 4
     - code count K less one, K = 1 to 16
     - 15 (K = 16)
   * - ANTENNAS_M1
     - 3
     - antenna count A less one, A = 1 to 8
     - 7 (A = 8)
   * - SHIFT
     - 4
     - output scaling s, 0 to 15
     - 10

Every field value is legal. The clk domain keeps the last configuration that
came over the ring in a holding register. A burst copies the holding register
at its first accepted beat, and that copy travels with the burst's data through
the loader, the transform, the lanes and the output stage, bin by bin. A
configuration that arrives later, or a ring reset, therefore never changes a
burst that has started, and two bursts in flight at once each use their own.

Response link
-------------

A beat is transferred at a rising clk edge where resp_valid and resp_ready are
both high. Once resp_valid is high, it stays high, with resp_data and
resp_last unchanged, until the beat is taken. resp_ready does not depend on
resp_valid in the same cycle.

A burst carries one response for each antenna a (0 to A-1) and code i (0 to
K-1), antenna outermost, so response number ``a*K + i``. A response is 16
beats. Beat b (0 to 15) carries chip 2b in resp_data[19:0] and chip 2b+1 in
resp_data[39:20]. A well-formed burst has exactly 16 K A beats, with
resp_last high on the last one and low on every other. The burst's K and A
are those of its configuration copy.

A malformed burst is discarded whole, sends nothing to the solver, and adds
one to the discard count:

* Short burst: resp_last arrives on beat number c < 16 K A - 1 (counting from
  0). The beat after it starts a new burst.
* Long burst: beat 16 K A - 1 arrives with resp_last low. The loader then
  takes and drops every beat up to and including the next one with resp_last
  high, and the beat after that starts a new burst.

resp_ready is low

* while rst_n is low, and after its release until the clk domain holds a
  configuration copied from the ring (see `Resets`_);
* before a burst's first beat while the raw store still holds the previous
  burst and the transform has not finished its last read of it.

It is low at no other time. Once a burst's first beat
has been taken, the block can take one beat every cycle up to the burst's
end. Dropped beats (after rst_n, or in a long burst) are taken at full rate.

resp_ready follows these rules while resp_valid is low as well:

* From a burst's first taken beat until its last, resp_ready stays high. It
  also stays high while beats are dropped, through the rest of a long burst
  and, after rst_n, from the moment the configuration copy is held.
* Between bursts, resp_ready is high only in a cycle that follows one with
  resp_valid high. It therefore falls one cycle after the estimator stops
  offering beats, and it rises no earlier than one cycle after the next beat
  is offered.

Function
--------

Let h(a,i,c) be chip c (0 to 31) of the response of antenna a and code i, with
real part hr and imaginary part hi. For bin k (0 to 31) and chip phase n (0
to 15) the transform folds the response with the twiddle w(k).

Twiddle. WR(k) = round(1024 cos(2 pi k / 32)) and WI(k) = round(-1024 sin(2 pi
k / 32)), rounded to the nearest integer (no value is a tie). They range from
-1024 to 1024.

Fold. With x0 = h(a,i,n) and x1 = h(a,i,n+16)::

    pr = WR*x1r - WI*x1i
    pi = WR*x1i + WI*x1r
    yr = sat10((1024*x0r + pr + 1024) >> 11)
    yi = sat10((1024*x0i + pi + 1024) >> 11)

where ``>>`` is an arithmetic shift (floor), and sat10 limits to -512 to 511.
So y(k,a,i,n) is (x0 + w(k) x1) / 2, rounded to nearest with ties upward. For
codes i >= K the folded sample is 0, and antennas a >= A take no part.

Accumulate. For every entry (i,j) with 0 <= j <= i < K::

    accr = sum over a < A and n < 16 of ( yr(i)*yr(j) + yi(i)*yi(j) )
    acci = sum over a < A and n < 16 of ( yr(i)*yi(j) - yi(i)*yr(j) )

that is the sum of conj(y(k,a,i,n)) y(k,a,j,n). Both sums fit in 28 bits
signed for every input, so no accumulator overflows.

Scale. With the burst's SHIFT s, each part becomes::

    v = sat16((acc + r) >> s),  r = 2^(s-1) for s > 0, r = 0 for s = 0

with sat16 limiting to -32768 to 32767. sol_data is {v(acci), v(accr)}.

Index. Entry (i,j) has lower-triangle index e = i(i+1)/2 + j, and a bin has
E = K(K+1)/2 entries, so e runs from 0 to E-1 (135 at K = 16).

Solver link
-----------

An entry is transferred at a rising clk edge where sol_valid and sol_ready are
both high. Once sol_valid is high it stays high, with sol_data, sol_bin and
sol_index unchanged, until the entry is taken. Only a reset of the clk domain
withdraws an entry. sol_valid does not depend on sol_ready in the same cycle.

While sol_valid is low, sol_data, sol_bin and sol_index keep the values of
the entry offered last. A reset of the clk domain sets all three to zero, and
they stay zero until the first entry after it.

For each accepted well-formed burst the block sends bins 0 to 31 in order, and
within a bin the entries e = 0 to E-1 in order, with sol_bin = k and sol_index
= e. Bursts are sent in the order in which they were accepted, each complete
before the next starts. The solver can hold sol_ready low for any time. The
block then stalls without losing or overwriting an entry, and resp_ready falls
once the raw store is full.

Register ring
-------------

The block's ring segment is a 16-bit shift register in the ring_clk domain,
between ring_in and ring_out. ring_out is segment bit 0, straight from a
flip-flop.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - after ring_rst_n
   * - [3:0]
     - CODES_M1
     - read and write
     - 15
   * - [6:4]
     - ANTENNAS_M1
     - read and write
     - 7
   * - [7]
     - SATURATED, an entry of the last completed burst was limited
     - read only
     - 0
   * - [11:8]
     - SHIFT
     - read and write
     - 10
   * - [15:12]
     - DISCARDS, malformed bursts since rst_n, stopping at 15
     - read only
     - 0

At each rising ring_clk edge:

* ring_shift high: the segment shifts toward bit 0, ring_in enters bit 15,
  and bit 0 leaves on ring_out. A ring master therefore sends and receives
  the least significant bit first. ring_update is ignored.
* ring_update high and ring_shift low: bits [11:8] and [6:0] become the new
  configuration, which then travels to the clk domain, bit 7 takes the
  saturation flag and bits [15:12] take the present discard count. Bits [11:8]
  and [6:0] of the segment do not change.
* both low: nothing changes.

The discard count lives in the clk domain. It is cleared by rst_n and counts
each malformed burst up to 15, where it stays until the next rst_n, so 15
means fifteen or more malformed bursts since rst_n. The count is kept in
Gray code, so a malformed burst changes one bit, and the count does not
change once it reaches 15. A malformed burst is counted at the beat that makes it
malformed: resp_last of a short burst, beat 16 K A - 1 of a long one. An
update captures the count as it stood at most four ring_clk periods before
it. The count's synchronizers are in the ring
domain and clear with ring_rst_n, so an update on the third or fourth edge
after the ring reset's release captures 0.

rst_n clears all four bits of the Gray count at once, so an update less
than four ring_clk periods after rst_n's assertion can capture some bits
before the clear and some after. It may then read any value, 15 among them
(nine malformed bursts are Gray 1101, and 1000 reads as 15). An update four
or more ring_clk periods after rst_n's assertion captures 0, or the count
of the malformed bursts since then.

In releases 1.0 to 1.3 the count wraps at 16, so sixteen malformed bursts
read back as 0. Release 1.4 stops it at 15.

A ring master reads bit 7 and bits [15:12] by an update followed by 16
shifts. What it shifts in at bit 7 is stored until the next update or shift
and has no function.

Saturation flag
~~~~~~~~~~~~~~~

The saturation flag tells the software that sets SHIFT whether the last
completed burst lost range. An entry is limited when sat16 (see `Function`_)
changes its real part, its imaginary part or both, that is when (acc + r) >> s
lies outside -32768 to 32767 for either part.

A burst is completed at the rising clk edge at which the solver takes its last
entry (sol_valid and sol_ready high, sol_bin = 31, sol_index = E-1). At that
edge the flag is loaded with 1 if at least one of the burst's 32 E entries was
limited and with 0 otherwise, and it keeps that value until the next burst is
completed. The flag therefore always describes one whole burst, and under
back-to-back bursts and solver stalls it is loaded once for each burst, at the
edge that takes that burst's last entry.

Because every entry is a sum of products of one bin's folded samples, no part
of an off-diagonal entry (i,j) is larger in magnitude than the larger of the
diagonal entries (i,i) and (j,j), whose imaginary parts are 0. An entry is
therefore limited only in a burst in which the real part of a diagonal entry
exceeds 32767, and a burst whose only limited value is an imaginary part, or a
value below -32768, cannot occur. The largest diagonal value is 2^26, so
SHIFT = 12 to 15 never limits, and at SHIFT = 11 only a full-scale code does
(2^26 gives exactly 32768).

* rst_n clears the flag at its assertion, like the discard count. A burst
  abandoned by rst_n is never completed and leaves nothing in the flag, so the
  flag stays 0 until the first burst accepted after the reset is completed.
* A malformed burst sends no entry, so it is never completed and leaves the
  flag unchanged.
* ring_rst_n does not touch the flag itself. Bit 7 of the segment returns to
  0, and the flag's synchronizer is cleared by the ring domain's synchronized
  reset, so an update on the third or fourth ring_clk edge after the ring
  reset's release captures 0.

The flag reaches the ring_clk domain through a two-stage synchronizer. From
the fifth ring_clk edge after the ring reset's release, an update captures the
flag as it stood at most three ring_clk periods earlier. A change of the flag
(by a completed burst, or by rst_n at its assertion) less than two ring_clk
periods before the update is not yet captured, and a change between two and
three periods before the update may be captured or not. To read the flag of a
burst, update at least three ring_clk periods after its last entry was taken
and before the next burst is completed. In release 1.0 bit 7 is a reserved
read-and-write bit that an update leaves unchanged.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring side hands a configuration to the clk domain by a four-phase
handshake on levels. It raises a request with the configuration held still in
its shadow register. The clk side synchronizes the request in two stages,
copies the shadow into a staging register, and puts the staging register into
the holding register only if the synchronized request is still high four clk
cycles after the copy. It then raises an acknowledge, which the ring side
synchronizes before it drops the request. The clk side drops the acknowledge
when the synchronized request falls. If the request falls during the four
cycles, the copy is thrown away and the holding register keeps its previous
value. An update that arrives while a handshake is in progress is kept in the
ring side and sent as soon as the handshake is back at idle. Only the last
such update is sent, and none is lost or sent twice.

A configuration written by an update is in the holding register at most 16
ring_clk periods after the update, a handshake in progress included. A burst
whose first beat is taken after that uses it.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer. Either reset can come alone, at any time. Each reset
must stay low for at least one clk period.

rst_n (clk domain):

* Every clk-domain unit returns to idle. Bursts in flight are abandoned, and
  entries not yet sent are lost. The discard count and the saturation flag
  clear. sol_valid and resp_ready fall at rst_n's assertion, without a clk
  edge.
* After the release the clk side asks the ring side, by a synchronized level,
  to send its configuration again. resp_ready stays low until that copy is in
  the holding register, at most 16 ring_clk periods after the release, or
  after the third ring_clk edge after ring_rst_n's release if that is later.
  No burst therefore starts on a configuration from before the reset or on no
  configuration at all.
* The ring side sees the clk side's configuration as lost from rst_n's
  assertion on, so it may send a copy while rst_n is still low. An update
  written later in the reset makes that copy stale. The clk side therefore
  acknowledges, without copying it, a request that is already high at its
  first sample of the request after the release, and copies the next one.
  Releases 1.0 to 1.4 copy that request, so a configuration written while
  rst_n is low can miss the first bursts after the release (see the
  integration notes).
* The loader then takes and drops every beat up to and including the first one
  with resp_last high, and counts nothing as discarded. The beat after it
  starts a burst. An estimator that resets with the block therefore sends one
  beat with resp_last high (or a whole burst, which is dropped) before its
  first burst.

ring_rst_n (ring_clk domain):

* The segment, the shadow and the pending update take the defaults, and bit 7
  returns to 0. The request falls, so a copy that is still in its four cycles is thrown away,
  and the clk domain keeps the configuration that it held. Bursts in flight
  are not affected.
* The first two rising ring_clk edges after the release are ignored, so a
  shift or update on them has no effect. From the third edge on the ring
  works. After the release the ring side sends the defaults once, and later
  bursts use them. They are in the holding register at most 18 ring_clk
  periods after the release.

Shared resources
----------------

Where two requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - resource
     - outcome
   * - bin buffer port
     - The transform's row write takes the port in the cycle after its row
       is complete, and the lanes' read stream waits one cycle. The lanes
       read bin k from one half while the transform writes bin k+1 into the
       other. The transform does not begin bin k+2 until the lanes have read
       bin k for the last time. Results are the same in every order, only the
       timing moves.
   * - reorder macro port
     - The lanes' entries of bin k are written into one half while bin k-1 is
       read out to the solver from the other. Writes and reads may go in
       either order, and the entries sent are the same. The lanes stall at a
       pass end until the output stage has taken all their sums, and the
       entries of bin k+1 wait until bin k-1 has been sent.
   * - raw store
     - The loader writes a burst only after the transform's last read of the
       burst before, so no read meets a write.
   * - ring update during a handshake
     - The update waits in the ring side and goes next. Several updates during
       one handshake: the last one goes.
   * - ring update during a burst
     - The burst keeps its copy. The next burst to start after the update
       reaches the holding register uses the new configuration.
   * - both resets
     - Each domain behaves as above. The clk side takes a configuration only
       after both resets are released.

Throughput
----------

At LANES = 8, K = 16 and A = 8, with resp_valid high every cycle and sol_ready
high, a burst takes about 78,000 clk cycles from its first accepted beat to its
last accepted entry, against 81,000 in a 675 us timeslot. A bin takes
ceil(E / LANES) passes of 16 A rows, plus 16 A row-write cycles while the
transform fills the other half of the bin buffer, and the transform needs 256
A cycles a bin.

Output timing
~~~~~~~~~~~~~

The block's timing has no randomness, so when a burst's beats are offered on
consecutive cycles and sol_ready is held high, every bin's first entry comes
at an edge that you can compute from K and A. The edges below are counted at
LANES = 8, as the block is built, from the rising clk edge that takes the
burst's first beat, which is edge 0.

Bin k ends at edge F(k), where the lanes read the last row of its last pass.
The transform's row writes for bin k+1 take the bin buffer port from the
lanes while they read bin k, so each write that falls inside bin k's passes
makes the bin one edge longer (W below), and bin 31 of a burst has none. At
K = 16 the lanes set the pace of the bins, and at smaller K the transform
does. The first entry of bin k is offered 13 + n edges after the end of the
bin, at edge O(k), where n is the number of entries in its last pass. At that
edge sol_valid rises with sol_bin = k and sol_index = 0. The solver takes the
burst's last entry at edge O(31) + E, and the burst length L counts the edges
from edge 0 to that one, both included::

    P     = ceil(E / LANES)                      passes of a bin
    n     = E - LANES (P - 1)                    entries of the last pass
    R     = 16 A P                               rows read in a bin
    W     = min(16 A, floor((R - 8) / 15))       next bin's row writes inside the passes
    B     = max(256 A + 8, R + W)                edges from the end of a bin to the next
    F(k)  = 16 K A + 256 A + 19 + R + W + k B    end of bin k, k = 0 to 30
    F(31) = 16 K A + 256 A + 19 + R + 31 B       end of bin 31
    O(k)  = F(k) + 13 + n                        first entry of bin k offered
    L     = O(31) + E + 1                        burst length

These edges hold for two bursts in a row only when the second one starts late
enough. Its first beat must be taken at edge F(31) - 16 K' A' - 33 of the
first burst or later, where K' and A' are those of the second burst. The
transform writes the second burst's first row 16 K' A' + 34 edges after that
beat, and a row written earlier falls inside the first burst's bin 31. Each
such row makes bin 31 one edge longer, and the first burst's last entry can
come up to 16 A' + E' edges late, since the second burst's first entries are
written into the reorder macro while bin 31 is sent. The second burst can then
also wait for the bin buffer half, the lanes and the reorder macro half that
the first one still holds. A malformed burst writes no row,
so it does not count here.

The table gives the edges for the code and antenna counts that the testbench
runs.

.. list-table::
   :header-rows: 1

   * - K
     - A
     - O(0)
     - B
     - L
   * - 16
     - 8
     - 6,440
     - 2,304
     - 77,873
   * - 16
     - 2
     - 1,640
     - 576
     - 19,601
   * - 16
     - 1
     - 840
     - 288
     - 9,889
   * - 8
     - 8
     - 3,790
     - 2,056
     - 67,521
   * - 8
     - 2
     - 974
     - 520
     - 17,121
   * - 5
     - 3
     - 1,148
     - 776
     - 25,215
   * - 4
     - 8
     - 2,866
     - 2,056
     - 66,597
   * - 4
     - 1
     - 387
     - 264
     - 8,581
   * - 3
     - 8
     - 2,606
     - 2,056
     - 66,341
   * - 2
     - 1
     - 339
     - 264
     - 8,527
   * - 1
     - 8
     - 2,345
     - 2,056
     - 66,075
   * - 1
     - 1
     - 321
     - 264
     - 8,507
