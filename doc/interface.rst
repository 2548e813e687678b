IOCA interface
==============

The IOCA takes posted DMA writes from one root-complex port on an AXI4 write
slave and makes them coherent in a four-socket fabric. It owns each line it
writes, merges the written bytes into its own copy and keeps the line until the
line is evicted or snooped away. This note gives what is seen at the ports and
in the registers, which is what the testbench checks.

Widths, opcodes, credit counts and register offsets are also in the RTL
package (``ioca_pkg``). Physical addresses are 52 bits. A line is 64 bytes, so a
line address is ``addr[51:6]`` (46 bits). A line's set is line address bits
[5:0], and its tag is bits [45:6]. A line travels as two 256-bit beats: beat 0
holds bytes 0 to 31 and beat 1 bytes 32 to 63.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - main clock, 900 MHz. Every AXI and fabric port is synchronous to it.
   * - ``rst_n``
     - in
     - main reset, active low, asserted asynchronously and released through a
       synchronizer
   * - ``apb_clk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asserted asynchronously and released through a
       synchronizer

The AXI interface has no reset of its own. As AMBA AXI requires, ``rst_n`` also
resets the AXI master in the root port, so bursts outstanding when ``rst_n`` is
asserted are abandoned on both sides.

AXI4 write slave
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - AW handshake
   * - ``axi_awid[7:0]``
     - in
     - write ID
   * - ``axi_awaddr[51:0]``
     - in
     - start address
   * - ``axi_awlen[7:0]``
     - in
     - beats minus one
   * - ``axi_awsize[2:0]``
     - in
     - must be 5 (32 bytes)
   * - ``axi_awburst[1:0]``
     - in
     - must be INCR (1)
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - W handshake
   * - ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``
     - in
     - write data, byte strobes
   * - ``axi_wlast``
     - in
     - last beat, ignored. The agent counts the beats of each burst from
       ``axi_awlen``.
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - B handshake
   * - ``axi_bid[7:0]``, ``axi_bresp[1:0]``
     - out
     - ID and response (OKAY 0, SLVERR 2)

Supported bursts are INCR bursts of 32-byte beats that start on a 32-byte
boundary and do not cross a 4 KB boundary. Any other burst is accepted, its W
beats are taken and dropped, and it is answered with SLVERR. It counts in
``CNT_ERRORS``. A burst is split into line requests, one for each line it
touches. A line's request is formed only once the burst's W beats for that
line have been taken, so no ownership request for a line leaves before the W
beats that write it. The strobes of its beats give the bytes written, and a
line that the burst covers only in part keeps its other bytes.

W beats may arrive before their AW, and ``axi_wready`` may wait for the AW.
``axi_awready`` and ``axi_wready`` are low while the main domain is in reset
and while ``fab_link_up`` or ``fab_link_ack`` is low. ``axi_awready`` is low
while ``CTRL.DRAIN`` is set, and ``axi_wready`` then takes only the W beats of
bursts accepted before. A burst whose AW was accepted before ``CTRL.DRAIN`` was
set still takes its W beats and completes.

A B response is sent once every line of its burst has merged, so the bytes of
an acknowledged write are in the agent's copy of each line and in all data the
agent supplies from then on. Bursts on one ID get their B responses in AW
order, SLVERR responses included. Between IDs the order of B responses is free.
``axi_bvalid`` is low while the main domain is in reset, from the moment
``rst_n`` falls.

Ordering of writes:

- Line requests reach the lookup in AW order, and writes to one line are
  merged in that order, whatever their IDs. Two writes to the same byte
  therefore leave the value of the later AW.
- Writes on one ID become visible in AW order: a snoop or write-back never
  shows a write without every earlier write of the same ID. This is the PCIe
  posted-write rule.
- Writes on different IDs to different lines become visible in any order.

Fabric channels
---------------

The fabric has six credit-based channels. A sender may send one message each
cycle for which it holds a credit. The receiver returns one credit for each
cycle its credit pulse is high. The agent registers an arriving credit pulse
and then its counter, so a credit returned with the pulse sampled at edge n
can carry a message sampled at edge n+3 at the earliest. Each message is a single cycle with ``valid``
high, except data, which is one cycle for each beat.

.. list-table::
   :header-rows: 1

   * - channel
     - direction
     - ports
     - credits
   * - request
     - out
     - ``fab_req_valid``, ``fab_req_opcode[2:0]``, ``fab_req_addr[45:0]``
       (line address), ``fab_req_txn[5:0]``; credit in ``fab_req_credit``
     - given by the home
   * - response out
     - out
     - ``fab_rsp_out_valid``, ``fab_rsp_out_opcode[2:0]``,
       ``fab_rsp_out_id[5:0]``; credit in ``fab_rsp_out_credit``
     - given by the home
   * - data out
     - out
     - ``fab_dat_out_valid``, ``fab_dat_out_data[255:0]``,
       ``fab_dat_out_be[31:0]``, ``fab_dat_out_id[5:0]``,
       ``fab_dat_out_snp``, ``fab_dat_out_beat``; credit in
       ``fab_dat_out_credit``
     - given by the home, one a beat
   * - snoop
     - in
     - ``fab_snp_valid``, ``fab_snp_opcode[1:0]``, ``fab_snp_addr[45:0]``,
       ``fab_snp_id[5:0]``; credit out ``fab_snp_credit``
     - 4
   * - response in
     - in
     - ``fab_rsp_in_valid``, ``fab_rsp_in_opcode[1:0]``,
       ``fab_rsp_in_txn[5:0]``; credit out ``fab_rsp_in_credit``
     - 8
   * - data in
     - in
     - ``fab_dat_in_valid``, ``fab_dat_in_data[255:0]``,
       ``fab_dat_in_txn[5:0]``, ``fab_dat_in_beat``; credit out
       ``fab_dat_in_credit``
     - 8, one a beat

The agent holds a buffer for every credit it advertises, so the home is never
stalled while it has credit. A response-in or data-in credit pulse comes two
clock edges after its message, because fills are written into their line slot
as they arrive. It comes later only while the credits of a link-up are still
going out.

A snoop credit returns once the snoop's response has left and, where the
response's data is read from the line slot, once that read has reached a
write-back buffer. While the home holds back data-out credits and the
write-back buffers are full, the credits of snoops whose reads wait stay with
the agent. The home therefore never has more snoops in flight, waiting reads
included, than the agent keeps read places for, and every snoop that it can
send is answered within the bound below whatever the data-out credits. Two
snoops can end in one cycle, and their credit pulses then come in successive
cycles. A snoop's credit pulse comes within 16 cycles of the later of its
response and, for a response with data, its second data beat. No bound is
given from the snoop itself, because a read can wait for a write-back buffer
for as long as the home holds back data-out credits.

Request opcodes (agent to home) and their completions:

.. list-table::
   :header-rows: 1

   * - opcode
     - code
     - sent for
     - completion
   * - ``RDOWN``
     - 1
     - a write to a line held in I or S, except as below
     - two data-in beats with the line (the fill), which grant ownership
   * - ``ITOM``
     - 2
     - a write from I or S whose 64 strobes for the line are all present and
       set, taken by the tracker while ``CTRL.ITOM_OFF`` was clear
     - ``GNT_OWN`` on response in, no data
   * - ``UPGRADE``
     - 3
     - any write to a line held in O
     - ``GNT_OWN`` if the home still lists the agent as owner, otherwise a fill
       as for ``RDOWN``
   * - ``WRITEBACK``
     - 4
     - a dirty (M or O) line leaving the agent: a victim or a drain. Two
       data-out beats with ``fab_dat_out_snp`` low, ``fab_dat_out_id`` equal
       to the request's txn and every byte enable set go with it, in the same
       cycle or later.
     - ``GNT_WB_DONE`` on response in
   * - ``EVICT``
     - 5
     - a clean (E or S) line leaving the agent, no data
     - ``GNT_WB_DONE`` on response in

Response-in opcodes are ``GNT_OWN`` 1 and ``GNT_WB_DONE`` 2.
``fab_req_txn`` is the tracker entry that sent the request. Completions carry
it back in ``fab_rsp_in_txn`` or ``fab_dat_in_txn``. One entry has at most one
ownership request and one write-back or eviction outstanding. The two beats of
a fill may come in either order and may interleave with other fills.

A miss that replaces a valid line sends the victim's ``WRITEBACK`` or
``EVICT`` with its own txn, before its ownership request. Which line of the
set leaves is given by the replacement rule of the IOCA implementation plan
(section Replacement).

Once the agent has a ``GNT_OWN`` or both beats of a fill, it sends
``COMP_ACK`` on response out with the txn in ``fab_rsp_out_id``. The home must
not send a snoop for that line to this agent between sending the grant or fill
and receiving the ``COMP_ACK``. A snoop therefore never overtakes a grant.
Before the grant, a snoop for a line with an ownership request outstanding is
allowed and is answered from the state the line had before the request.

Snoop opcodes (home to agent) are ``SNP_FWD`` (1), which asks for the data for
another requester, and ``SNP_INV`` (2), which takes the line away. The response
goes on response out with the snoop's ID. A response with data is followed by
two data-out beats with ``fab_dat_out_snp`` high and ``fab_dat_out_id`` equal to
the snoop ID, sent in the same cycle as the response or later.

.. list-table::
   :header-rows: 1

   * - line as the agent holds it
     - ``SNP_FWD``
     - ``SNP_INV``
   * - I, or an ownership request from I not yet granted
     - ``RSP_I``, stays I
     - ``RSP_I``, stays I
   * - S, or a request from S not yet granted
     - ``RSP_S``, stays S
     - ``RSP_I``, goes to I
   * - E (granted by a fill, write not yet merged)
     - ``RSP_DATA_S``, goes to S
     - ``RSP_I``, goes to I
   * - O, or an ``UPGRADE`` not yet granted
     - ``RSP_DATA_O``, stays O
     - ``RSP_DATA_I``, goes to I
   * - M
     - ``RSP_DATA_O``, goes to O
     - ``RSP_DATA_I``, goes to I
   * - owned after an ``ITOM`` grant, write not yet merged (the line's bytes
       are not all valid)
     - ``RSP_PARTIAL_I``, goes to I
     - ``RSP_PARTIAL_I``, goes to I
   * - leaving by write-back, its beats still in the agent
     - ``RSP_DATA_I``, stays I
     - ``RSP_DATA_I``, stays I
   * - leaving by write-back, its beats already sent
     - ``RSP_WB_PENDING``
     - ``RSP_WB_PENDING``
   * - leaving by ``EVICT``, completion not yet received
     - ``RSP_I``
     - ``RSP_I``

Data sent with ``RSP_DATA_*`` has every byte enable set. ``RSP_PARTIAL_I``
sends its two beats with the byte enables of the valid bytes only, which may
be none. Response codes are ``COMP_ACK`` 0, ``RSP_I`` 1, ``RSP_S`` 2,
``RSP_DATA_O`` 3, ``RSP_DATA_S`` 4, ``RSP_DATA_I`` 5, ``RSP_PARTIAL_I`` 6 and
``RSP_WB_PENDING`` 7. A write that a snoop meets before it has merged is not
lost: it asks for ownership again (``UPGRADE`` from O, ``RDOWN`` or ``ITOM``
from S or I) and merges after the new grant.

A snoop never waits for a merge. A snoop that meets a write while it merges
is answered as for M, and its data includes the merged bytes.

The response to a snoop sampled at clock edge n (``fab_snp_valid`` high) is
sampled at edge n+5 at the latest (``fab_rsp_out_valid`` high with the snoop's
ID). The only exceptions are a cycle between the two edges in which the agent
holds no response-out credit, and a cycle in which ``fab_rsp_out`` carries
another message, the response to an earlier snoop or a ``COMP_ACK``. A
response-out credit counts as held from the third edge after its pulse was
sampled, as above.

Rules for the home
------------------

The agent is correct only with a home that keeps these rules. The testbench's
home keeps them, and the protocol models check the pair.

- The channels are not ordered with respect to each other, and the agent does
  not rely on order within a channel either.
- The home handles one transaction per line at a time: the request, its snoops,
  the grant or fill and the ``COMP_ACK``. It sends no grant or fill for a line
  while a snoop for that line is outstanding to the agent.
- ``WRITEBACK`` and ``EVICT`` are taken at any time, even while the line is
  busy. A ``WRITEBACK`` is complete once its two beats have arrived, and
  ``GNT_WB_DONE`` never comes before that. If the home still lists the agent as
  owner, the beats become memory. Otherwise a snoop has already taken the data,
  the beats are dropped, and ``GNT_WB_DONE`` is still sent.
- ``RSP_WB_PENDING`` from an agent that the home still lists as owner makes the
  home wait for that write-back's beats before it completes the snoop's
  transaction.
- A snoop response and a ``WRITEBACK`` of the same line can reach the home in
  either order. ``RSP_DATA_O`` or ``RSP_DATA_I`` after the write-back is legal.
- ``UPGRADE`` is answered with ``GNT_OWN`` only if the home lists the agent as
  owner when it processes the request, and with a fill otherwise.
- A snoop response with data is complete once its two beats have arrived.
- Request, response-out and data-out credits are returned without waiting for
  any snoop to this agent to complete. Write-back beats that wait for a
  request or data-out credit can hold all three write-back buffers, and snoops
  whose reads wait behind them then keep every snoop credit, so a home that
  waited would deadlock.

Fabric link
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``fab_link_up``
     - out
     - the agent is out of reset, its tag RAM is cleared, and it takes part in
       the fabric
   * - ``fab_link_ack``
     - in
     - the home has taken the agent in (high), or has dropped every message and
       directory entry of the agent (low)

After ``rst_n`` is released the agent clears its tag RAM (64 cycles) and waits
until ``fab_link_ack`` is low. It then raises ``fab_link_up``, within 68 cycles
of the release when ``fab_link_ack`` is already low. The home answers
by raising ``fab_link_ack``. From the first cycle in which both are high the
agent returns its full inbound credit count on each channel (one pulse a
cycle), starts its outbound credit counters at zero, and accepts AXI traffic.

While ``fab_link_up`` is low the home sends nothing to the agent, and it
ignores every channel from the agent. It drops
every transaction of the agent and lists the agent as holding no line. It
lowers ``fab_link_ack`` only once no message to the agent is in flight, so a
message from before a reset never reaches the agent afterwards. The agent
ignores every inbound channel while either signal is low.

Resets of one domain
--------------------

A main-domain reset (``rst_n`` alone) is destructive. Every retained line and
all work in flight are discarded, ``fab_link_up`` falls at once, and the AXI
ports accept nothing until the link is up again. Dirty data held in the agent is
lost, so software drains the agent first (``CTRL.DRAIN``) when the data must be
kept. While the main domain is in reset, APB accesses to main-domain registers
complete with PSLVERR and have no effect. That answer comes from the main side,
so ``clk`` must keep running while ``rst_n`` is low.

An APB-domain reset (``apb_rst_n`` alone) clears the APB side of the register
interface, including a transfer in progress, and leaves traffic running. The
control and status registers are in the main domain and keep their values.

In the first cycle after either reset pin is released, an access on the other
interface completes normally.

APB registers
-------------

APB transfers take wait states (``apb_pready`` low) while a main-domain register
is reached across the clock crossing. Offsets not listed read 0 and complete
with PSLVERR. Writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x10CA0003 (release 1.4 reads 0x10CA0002, release 1.3 0x10CA0001)
   * - 0x004
     - ``CTRL``
     - RW
     - main
     - bit 0 ``DRAIN``; bit 1 ``MBIST_START`` (write 1 starts MBIST when
       ``STATUS.DRAINED`` is set, otherwise ignored; reads 0; a write that
       sets it and clears ``DRAIN`` while ``DRAINED`` is set starts MBIST, and
       AXI then waits until the run ends); bit 2
       ``ITOM_OFF`` (full lines ask for ownership with ``RDOWN``); bits 31:3
       ignored on write, read 0
   * - 0x008
     - ``STATUS``
     - RO
     - main
     - bit 0 ``LINK_UP``; bit 1 ``DRAINED``; bit 2 ``MBIST_BUSY``; bit 3
       ``MBIST_DONE``; bit 4 ``MBIST_FAIL``; bits 11:8 ``MBIST_MACRO``. Other
       bits read 0. ``MBIST_MACRO`` reads 0 while ``MBIST_FAIL`` is clear.
       ``DRAINED`` reads 0 while ``DRAIN`` is clear.
   * - 0x010
     - ``CNT_LINES``
     - RO
     - main
     - one for each line that a supported burst touches, zero strobes
       included
   * - 0x014
     - ``CNT_SNOOPS``
     - RO
     - main
     - snoops answered
   * - 0x018
     - ``CNT_WRITEBACKS``
     - RO
     - main
     - ``WRITEBACK`` requests sent
   * - 0x01C
     - ``CNT_ERRORS``
     - RO
     - main
     - bursts answered with SLVERR

Counters wrap at 32 bits and are cleared by the main reset.

Full lines and ``ITOM_OFF``
---------------------------

With ``ITOM_OFF`` clear the agent asks for a full line with ``ITOM``, as
release 1.3 does. With it set, a full line asks with ``RDOWN`` from I or S, as
a partial line does: the home sends the line as the fill, and the write's bytes
replace the fill's in every byte, whether the fill's beats carry the write or
the merge writes it afterwards. Such a line is held as E from its fill until it
merges, so a snoop in that time is answered as for E, with the fill's data and
every byte enable set. ``RSP_PARTIAL_I`` is sent only for a line granted by
``ITOM``. ``UPGRADE`` from O and hits in M or E are the same in both settings.

The tracker takes line requests one at a time in AW order, and each request
reads ``ITOM_OFF`` once, in the cycle that it takes its tracker entry. The entry
keeps that choice for its whole life. Every ownership request it sends, a
request sent again after a snoop took the line included, is chosen from the
choice and the line's state at that time: ``UPGRADE`` from O, and from I or S
``ITOM`` for a full line taken with the bit clear and ``RDOWN`` otherwise. A
full line granted by ``UPGRADE`` and then invalidated before it merged asks
again with ``ITOM`` if it was taken with the bit clear.

A ``CTRL`` write takes effect in the main domain before its answer crosses
back to APB. So:

- every full line whose AW handshake comes after the write's ``PREADY`` uses
  the new setting;
- a full line whose AW handshake came before ``PREADY`` may use either setting,
  and the change happens once, in AW order: from the first line that uses the
  new setting on, every later line uses it too;
- a line whose ownership request was sent before the write's setup phase uses
  the old setting.

The main reset clears ``ITOM_OFF``, whatever the answer to a ``CTRL`` write in
flight (a write that executed just before ``rst_n`` fell still completes with
OKAY). A ``CTRL`` write that reaches the main domain while it is in reset
completes with ``PSLVERR`` and changes nothing. Software therefore sets the
bit again once ``STATUS.LINK_UP`` is back. An APB reset keeps the bit. A
``CTRL`` write that meets an APB reset executes once or not at all, and its
transfer is abandoned as the reset requires.

Setting ``DRAIN`` stops AXI. The agent completes the bursts already accepted,
writes back every M and O line, evicts every E and S line, and sets ``DRAINED``
once its tracker is empty, every line is I and every write-back and eviction has
completed. Snoops are answered throughout. Clearing ``DRAIN`` lets AXI traffic
resume.

Test and MBIST
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``test_mode``
     - in
     - 1 in scan and MBIST; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - sixteen scan chains. ``scan_in`` is unread and ``scan_out`` is low until
       the chains are stitched in the layout.
   * - ``mbist_start``
     - in
     - asynchronous; a rising edge while ``test_mode`` is high starts MBIST
   * - ``mbist_done``
     - out
     - high from the end of an MBIST run until the next start or reset
   * - ``mbist_fail``
     - out
     - with ``mbist_done``: some macro failed

MBIST runs March C- on all twelve macros in turn, the beat-buffer register
files through both ports: up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0), up(r0). ``STATUS.MBIST_MACRO`` gives the first failing macro: 0
to 3 line data, 4 byte-valid masks, 5 tags, 6 to 9 beat buffer, 10 and 11
tracker payload. MBIST overwrites every macro, so when it ends the agent clears
its tag RAM again (64 cycles). The link stays up. While MBIST runs and while
the tag RAM is cleared after it, the agent holds no line and answers every
snoop with ``RSP_I`` within the response bound. After a main reset the clear
ends before ``fab_link_up`` rises, so no snoop meets it.

Throughput
----------

With a line request every three cycles or faster, the lines spread over at
least four AXI IDs, ownership coming back 64 cycles after each request with the
two beats of each fill in successive cycles, and at most a third of the lines
snooped, the agent merges at least one line every three cycles. This holds
whether the lines are written whole or in part. The workload run of the
testbench offers such a load with strobe holes in every beat, prints ``FIGURE
merge_cycles_per_1000_lines N`` over its sustained window, and N must be at
most 3000.

On one AXI ID the bound does not hold for partial lines. A fill carries its
write only when every older line of its ID has committed, so most lines then
take a read-modify-write merge after their fill, and the agent merges about one
line every five cycles.

The bound is given with ``CTRL.ITOM_OFF`` clear. With it set, runs print
``merge_cycles_per_1000_lines_itom_off`` with no bound.
