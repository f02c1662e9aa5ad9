=============
tka interface
=============

The engine ``tka_top`` takes a head descriptor and its query on the query port,
reads index entries and keys over an AXI4 read port, and returns 256 token
indices on the result port. Software sets it up over APB. This document gives
what you see at every port and register. Together with *tka specification*,
section Search, which defines the tokens that a head returns, it is all that a
testbench needs.

Clocks, resets and scan
=======================

The query, AXI and result ports run on ``clk``, the APB port on ``pclk``. Every
port has a register next to its pin, except the clocks, resets and scan pins.

============  ===  =====  ==================================================
port          dir  width  description
============  ===  =====  ==================================================
``clk``       in   1      main clock, 1.0 ns
``rst_n``     in   1      main reset, asynchronous, active low
``pclk``      in   1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``   in   1      APB reset, asynchronous, active low
``scan_en``   in   1      scan shift enable, 0 in normal operation
``scan_in``   in   8      scan chain inputs
``scan_out``  out  8      scan chain outputs, 0 in the RTL
============  ===  =====  ==================================================

Query port
==========

===========  ===  =====  ===================================================
port         dir  width  description
===========  ===  =====  ===================================================
``q_valid``  in   1      beat valid
``q_ready``  out  1      beat accepted when both are high
``q_data``   in   256    descriptor or query beat
===========  ===  =====  ===================================================

A head arrives as one descriptor beat followed by four query beats. The engine
holds one head at a time. A head is loaded from the transfer of its descriptor
until the transfer of its last result.

=====================  ==============================================
``q_data`` bits        descriptor field
=====================  ==============================================
39:7                   key base, bits 39:7 (bits 6:0 are 0)
103:69                 index base, bits 39:5 (bits 4:0 are 0)
all others             ignored
=====================  ==============================================

In query beat b (0 to 3), bits 8i+7:8i hold query element 32b + i as a signed
byte.

``q_ready`` is high for a descriptor beat in exactly those cycles whose
starting ``clk`` edge finds ENABLE, as held in the main domain, at 1 and no
head loaded, so a descriptor can be taken in the cycle after a head's last
result. Once ``q_valid`` is high, ``q_valid`` and ``q_data`` stay stable until
``q_ready`` is high. The next four transfers after a descriptor are its query
beats. They are taken whatever ENABLE does, and ``q_ready`` stays
high for them except during ``rst_n``. The head uses the SHIFT value that the
main domain holds when the descriptor is accepted. In revision 1.2 it takes
LIMIT from the main domain at the same moment.

AXI read port
=============

================  ===  =====  ================================================
port              dir  width  description
================  ===  =====  ================================================
``axi_arvalid``   out  1      read address valid
``axi_arready``   in   1      read address ready
``axi_arid``      out  1      0 for an index read, 1 for a key read
``axi_araddr``    out  40     byte address
``axi_arlen``     out  8      0 for an index read, 3 for a key read
``axi_rvalid``    in   1      read data valid
``axi_rready``    out  1      read data ready
``axi_rid``       in   1      read ID
``axi_rdata``     in   256    read data
``axi_rresp``     in   2      read response
``axi_rlast``     in   1      last beat of a read
================  ===  =====  ================================================

ARSIZE and ARBURST are not ports. They take AXI's defaults, full width (32
bytes) and INCR.

The engine issues two kinds of read.

======  =======  =======  ==================================  =====
read    arid     arlen    araddr                              beats
======  =======  =======  ==================================  =====
index   0        0        index_base + 2048 (2^L - 1) + 8c    1
key     1        3        key_base + 128t                     4
======  =======  =======  ==================================  =====

An index read fetches entries 2c and 2c + 1 of level L's table for survivor c.
Its address is 8-byte aligned but not beat aligned, and the engine uses only
lanes ARADDR[4:0] to ARADDR[4:0] + 7 of the returned beat. A key read is 128-byte
aligned, so it never crosses a 4 KB boundary. Beat b of a key read holds key
elements 32b to 32b + 31.

Flow control and ordering
-------------------------

The rules below hold at the port:

* At most 32 key reads are outstanding. A key read is issued only when the key
  buffer has room for all four of its beats. The deep key-buffer derivative
  (``tka_deep_buffer``) has room for 128 keys, so up to 128 key reads are
  outstanding there, all on ID 1, and the fabric must accept that many on one
  ID. Every other rule of this document holds for it unchanged.
  Revision 1.2 (level ``tka_read_limit``, made on the derivative) bounds them
  by the LIMIT that the head took with its descriptor: at most 128, 64 or 32
  key reads are outstanding for LIMIT 0, 1 or 2, and LIMIT 3 acts as 2. The
  fabric must accept as many on one ID as that LIMIT allows. A head reaches
  its bound at a fabric latency of 500 cycles or more.
* At most 256 index reads are outstanding. They are not limited by credits.
* ``axi_rready`` is high in every cycle in which the main domain is out of
  reset, so the engine never stalls R.
* ``axi_arvalid`` stays high with ``axi_arid``, ``axi_araddr`` and
  ``axi_arlen`` stable until ``axi_arready`` is high.

The fabric must return the responses of each ID in order and drive
``axi_rlast`` as AXI defines it. Beats of the two IDs may interleave in any
pattern, so the four beats of a key read are contiguous only among ID 1 beats.
The engine must give the same results for any interleaving, any stall on AR or
R, and any latency of one cycle or more. Only the timing changes.

A beat whose ``axi_rresp`` is 10 (SLVERR) or 11 (DECERR) sets STATUS.READ_ERR,
and its data is used as returned. 00 (OKAY) and 01 (EXOKAY) are not errors.

Result port
===========

=============  ===  =====  ===================================================
port           dir  width  description
=============  ===  =====  ===================================================
``res_valid``  out  1      result valid
``res_ready``  in   1      result accepted when both are high
``res_data``   out  32     token index in bits 15:0, its score in bits 31:16
``res_last``   out  1      high on the 256th result of a head
=============  ===  =====  ===================================================

Each head returns 256 words, best first, with ``res_last`` high on the 256th.
``res_data`` is {score, token}, where score is the token's score in round 8 as
*tka specification*, section Keys and scores, defines it: the exact dot product,
shifted right arithmetically by SHIFT and saturated to signed 16 bits, in two's
complement. The first word's score is therefore the highest of the head.
``res_valid`` stays high with stable
``res_data`` and ``res_last`` until ``res_ready`` is high, and the engine holds
the rest of the head for as long as ``res_ready`` stays low. The head is
complete, and HEADS counts it, when the word with ``res_last`` is transferred.

Revision 1.0 of the engine (ID 0x544B4101) returns {16'b0, token}, with bits
31:16 always 0. Bits 15:0, ``res_last``, the order of the words and the timing
of the port are the same in both revisions.

Registers
=========

================  ===  =====  ================================================
port              dir  width  description
================  ===  =====  ================================================
``apb_psel``      in   1      select
``apb_penable``   in   1      access phase
``apb_pwrite``    in   1      1 for a write
``apb_paddr``     in   12     byte address
``apb_pwdata``    in   32     write data
``apb_prdata``    out  32     read data, valid while ``apb_pready`` is high
``apb_pready``    out  1      access completes
``apb_pslverr``   out  1      error response, valid while ``apb_pready`` is high
================  ===  =====  ================================================

The registers sit at 32-bit word addresses.

======  ========  =========  ===========  ===============================================
offset  name      access     reset        fields
======  ========  =========  ===========  ===============================================
0x000   CTRL      RW         0            bit 0 ENABLE
0x004   SHIFT     RW         0            bits 3:0 SHIFT
0x008   STATUS    RO, W1C    0            bit 0 BUSY (RO), bit 1 INDEX_ERR (W1C), bit 2
                                          READ_ERR (W1C)
0x00C   HEADS     RO         0            heads completed, 32 bits, wraps to 0
0x010   ID        RO         0x544B4102   constant, the revision (0x544B4101 in 1.0,
                                          0x544B4103 in 1.2)
0x018   KEYREADS  RW         0            bits 1:0 LIMIT, in revision 1.2 only (level
                                          ``tka_read_limit``)
======  ========  =========  ===========  ===============================================

Bits that a row does not name read 0, and writes to them are ignored. BUSY is 1
while a head is loaded. INDEX_ERR and READ_ERR are set by the errors of *tka
specification*, section Search, and stay set until a write of 1 to the bit
clears it. Writes to HEADS and ID are ignored without an error. LIMIT sets
the bound on key reads outstanding that section Flow control and ordering
gives, and LIMIT 3 reads back as 3. Revisions 1.0 and 1.1 treat 0x018 as any
other address.

Any other address, including one with ``apb_paddr[1:0]`` not zero, answers with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no effect.

CTRL and SHIFT live in the APB domain. The main domain holds its own copy of
them as one word {ENABLE, SHIFT}, sent by a request and acknowledge handshake.
In revision 1.2 KEYREADS lives beside them, and the word is {LIMIT, ENABLE,
SHIFT}.
STATUS and HEADS live in the main domain, so a read of them takes a snapshot
there and a write to STATUS crosses as a request.

Wait states
-----------

Because the APB inputs and outputs are registered, every access has wait
states, and their number is not fixed. At the rated clocks an access that
needs no answer from the main domain has at most 4 wait states, and any other
at most 16. An access waits for the main domain as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - access
     - ``apb_pready`` goes high
   * - read of CTRL, SHIFT, KEYREADS or ID, write to HEADS or ID, any access
       to another address
     - without waiting for the main domain
   * - write to CTRL, SHIFT or KEYREADS
     - once the main domain holds the new word, or at once while the main
       domain is in reset as seen from the APB domain
   * - read of STATUS or HEADS
     - once the snapshot arrives from the main domain, or at once with 0
       while the main domain is in reset as seen from the APB domain
   * - write to STATUS
     - once the main domain has acknowledged the clear, or at once while the
       main domain is in reset

A STATUS or HEADS read returns the value of one main-clock cycle between the
``pclk`` edge that samples its setup phase and the one at which ``apb_pready``
is high. STATUS and HEADS change within three ``clk`` cycles of the port
transfer that changes them: a descriptor, a beat with an error response or a
malformed index entry, or a head's last result.

Resets
======

The minimum lengths of ``rst_n`` and ``presetn`` are given in *tka
specification*, section Resets. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while asserted
     - after release
   * - ``rst_n``
     - ``axi_arvalid``, ``axi_rready``, ``q_ready`` and ``res_valid`` are low
       in every cycle, from the moment ``rst_n`` falls. A head in progress is
       dropped. Once the APB domain sees the reset, APB reads of STATUS and
       HEADS return 0, and APB writes complete at once.
     - ``axi_rready`` rises once the main domain is out of reset. When
       ``rst_n`` rises between two edges of ``clk``, it rises at the fourth
       rising edge of ``clk`` after the release in simulation. In silicon the
       reset synchronizer may resolve a release close to an edge one edge
       earlier or later. Descriptors are refused until the APB domain has
       resent {ENABLE, SHIFT}, within six ``pclk`` cycles of the release,
       after which ``q_ready`` follows ENABLE. STATUS
       and HEADS start again from 0. In revision 1.2 KEYREADS keeps its value
       and is resent with the word, so the first head after the reset takes
       the LIMIT last written.
   * - ``presetn``
     - ``apb_pready`` is low in every ``pclk`` cycle, from the moment
       ``presetn`` falls. A running head goes on, and the query beats of an
       accepted descriptor are still taken. Within five ``clk`` cycles of the
       fall the main domain holds ENABLE at 0 and refuses descriptors. In
       revision 1.2 the running head keeps the LIMIT that it took with its
       descriptor.
     - An access that starts in the first cycles after the release waits
       until the APB domain is out of reset. When ``presetn`` rises between
       two edges of ``pclk``, ``apb_pready`` rises at the fifth rising edge of
       ``pclk`` after the release in simulation, so an access set up in the
       cycle of the release that needs no answer from the main domain
       completes at the sixth. In silicon this may move by one
       edge, as for ``rst_n``. CTRL and SHIFT read 0, and the
       main domain holds ENABLE at 0, so descriptors are refused until ENABLE
       is written to 1. STATUS and HEADS keep their values, and no read
       returns a value from before the reset. In revision 1.2 KEYREADS reads
       0 too, and the main domain holds LIMIT 0 once the reset word has
       arrived.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, a testbench must not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - index read and key read both pending at AR
     - The order is free, and the results do not depend on it. The RTL gives
       index reads priority.
   * - R beats of ID 0 and ID 1
     - Any interleaving is allowed, and the results do not depend on it.
   * - key beat written to a key-buffer macro and a read of the same macro in
       one cycle
     - The write goes first, and the read waits a cycle.
   * - index beat written to a representative-index buffer and a read of it by
       the key-request side in one cycle
     - The index beat's write goes first, and the read waits a cycle.
   * - readback of a survivor's number and a merge access to the same
       candidate bank in one cycle
     - The readback goes first, and the merge stalls for that cycle. A merge
       that would overwrite the pair holding the final list waits until the
       round's last index beat has returned.
   * - APB access during a head
     - Allowed. A SHIFT write never changes the loaded head, because SHIFT is
       captured with the descriptor. ENABLE gates only descriptor beats, so
       clearing it lets the loaded head finish.
   * - descriptor accepted while a CTRL or SHIFT write waits
     - The head uses the word that the main domain holds at that moment, old
       or new. Once the write has completed, every later descriptor sees the
       new word.
   * - KEYREADS write during a head (revision 1.2)
     - The running head keeps its limit, because LIMIT is captured with the
       descriptor. The new limit applies from the next head.
   * - descriptor accepted while a KEYREADS write waits (revision 1.2)
     - The head takes the limit that the main domain holds at that moment,
       old or new. Once the write has completed, every later descriptor sees
       the new one.
   * - write of 1 to INDEX_ERR or READ_ERR and a new error of that kind in the
       same main-clock cycle
     - The bit stays set.
   * - two STATUS writes back to back
     - Each completes after its own acknowledge, and both take effect.
   * - CTRL or SHIFT write and ``rst_n``
     - A write during the main reset, or one still waiting when it begins,
       completes at once and updates the APB domain's register. The main
       domain gets the value with the resend after the reset. A write after
       the reset waits for the resend and then for its own transfer.
   * - CTRL or SHIFT write and ``presetn``
     - The access is abandoned, and CTRL and SHIFT return to 0.
   * - KEYREADS write and ``rst_n`` (revision 1.2)
     - As for a CTRL or SHIFT write. A write during the main reset, or one
       still waiting when it begins, completes at once and updates KEYREADS,
       and the main domain gets LIMIT with the resend after the reset.
   * - KEYREADS write and ``presetn`` (revision 1.2)
     - The access is abandoned, and KEYREADS returns to 0. The running head
       keeps its limit.
   * - STATUS or HEADS read and ``rst_n``
     - The read completes at once. It returns 0, or the value from before the
       reset where the main domain had already answered it.
   * - STATUS write and ``presetn``
     - The access is abandoned. The clear may still take effect, because the
       main domain can take the request before the APB reset reaches it.
   * - any read and ``presetn``
     - The access is abandoned. A read after the reset returns 0 from CTRL and
       SHIFT, and reads STATUS and HEADS afresh from the main domain.
