Register protocol
=================

The host reads and writes the board's registers with UDP datagrams on the
gigabit RGMII port. Each client is a source IPv4 address and UDP port. It opens
a session, numbers its requests and keeps one request outstanding at a time.
The board executes a request whose number follows the client's last one,
resends the stored reply for a repeat of the last one, and rejects any other
number, so a retry never executes a request twice. Every reply echoes the
session, number, opcode and address of the request it answers and carries the
board's epoch, which changes at every power-up and Ethernet reset. Writes set
values and never toggle, so a request that is issued again under a new session
leaves the same state.

The protocol is handled in the Ethernet domain (``clk_eth``, 125 MHz) by a
five-stage receive pipeline and a client table of four entries. Readout uses
the same port of the PHY but its own UDP port, and its datagrams are never
acknowledged or resent.

Ports
-----

Every datagram is IPv4 and UDP. The UDP checksum is checked when it is not
zero. Multi-byte fields are big-endian, and words are 32 bits.

========  ================================  =====================================
UDP port  Datagrams                         Notes
========  ================================  =====================================
50624     requests to the board             replies leave from this port to the
                                            request's source address and port
50625     readout datagrams from the board  sent to the readout destination that
                                            the host writes
========  ================================  =====================================

The board drops without reply a datagram to any other port and a request whose
UDP payload is not exactly 16 bytes. The status words count both.

Request datagram
----------------

A request carries 16 bytes of UDP payload.

====  =====  ========  ==============================================================
Word  Bits   Field     Contents
====  =====  ========  ==============================================================
0     31:0   session   session identifier from the open reply, 0 in an open
1     31:16  number    request number
1     15:8   opcode    see the opcode table
1     7:0    reserved  0
2     31:0   address   32-bit word address, 0 in an open
3     31:0   data      write value, the token in an open, 0 otherwise
====  =====  ========  ==============================================================

======  ======  =====================================================================
Opcode  Name    Action
======  ======  =====================================================================
0x01    open    opens a session and sets the client's number to ``number``
0x02    read    reads the register at ``address``
0x03    write   writes ``data`` to the register at ``address``
0x04    status  reads status word ``address`` of the Ethernet domain
other           answered with status bad opcode
======  ======  =====================================================================

Reply datagram
--------------

A reply carries 20 bytes of UDP payload.

====  =====  ========  ==============================================================
Word  Bits   Field     Contents
====  =====  ========  ==============================================================
0     31:0   session   echo of the request's session, the new session in an accepted
                       open, 0 in a refused open
1     31:16  number    echo of the request's number
1     15:8   opcode    echo of the request's opcode
1     7:0    status    see the status table
2     31:0   address   echo of the request's address
3     31:0   data      read value, written value, status word, the token in an open
                       reply, 0 otherwise
4     31:16  epoch     the board's epoch when the reply was formed
4     15:0   reserved  0
====  =====  ========  ==============================================================

======  ============  ===========================================================
Status  Name          Meaning
======  ============  ===========================================================
0x00    ok            executed, or the open was accepted
0x01    out of order  number neither follows nor repeats the last one, or the
                      open's token is older than the session's
0x02    no session    unknown source, or a session that is no longer current
0x03    timeout       the register access did not complete
0x04    bad opcode    unknown opcode
0x05    table full    open refused because no entry could be taken
======  ============  ===========================================================

Only ok and timeout consume the number. A rejected request changes nothing at
the board.

Sessions, tokens and epochs
---------------------------

A session identifier has the epoch at the open in bits 31:16 and a serial in
bits 15:0. The serial comes from one counter for the whole board, which starts
at 1 after every power-up and Ethernet reset, adds one at every accepted open,
and skips 0 when it wraps. A session identifier is never 0. Because the epoch is
part of the identifier, a request or a reply from before a reset never matches
a session opened after it, even when the two serials are equal.

The epoch is a 16-bit register in the Ethernet domain that the Ethernet reset
does not clear. At every Ethernet reset it adds one. At power-up it takes the
low 16 bits of a free-running counter on the oscillator clock at the first
received frame, so two power-ups give the same epoch only by chance (one in
65,536). A repeated epoch is harmless for the board, because the client table
is empty after a power-up, but you then notice the restart only by the no
session replies.

The token is a 32-bit value that your host chooses for each open. Tokens of one
source address and port must increase from one open to the next, including
across a restart of the host, in serial-number order: token *b* is newer than
*a* when (*b* - *a*) mod 2\ :sup:`32` lies in 1 to 2\ :sup:`31` - 1. You can
meet this by starting from the host clock in milliseconds and adding one for
each open. A retry of an open sends the same token.

Rules at the board
------------------

The board decides on each request in the order below. The entry is the one
whose source address and port equal the request's.

For an open:

#. An entry exists and its token equals the open's token. The open is a repeat,
   and the board answers ok with the entry's session. Nothing changes, so a
   late copy of the open never resets the number.
#. An entry exists, the open's token is older, and the entry has not aged. The
   open is answered out of order and nothing changes.
#. An entry exists. The entry gets a new session, the open's token, the
   open's number as its last number and the open's reply as its stored reply.
   The reply is ok.
#. No entry exists. The open takes a free entry, or else the least recently
   used entry if it has aged, and proceeds as in rule 3. If neither exists, the
   open is answered table full.

For a read or a write:

#. No entry exists, or the request's session differs from the entry's. The
   reply is no session.
#. The number equals the entry's last number. The stored reply is sent again.
#. The number is the last number plus one (modulo 2\ :sup:`16`). The access is
   executed, and its reply is stored and sent.
#. Any other number is answered out of order.

A status read needs no session and is not numbered. It is answered from any
source, changes no entry, and reads again when you retry it. An unknown opcode
is answered bad opcode from the parse stage without a table look-up.

Client table
------------

The table has four entries in the Ethernet domain. Each holds the following
fields.

=================  ====  ===============================================
Field              Bits  Contents
=================  ====  ===============================================
valid              1     the entry is in use
address            32    source IPv4 address
port               16    source UDP port
session            16    serial of the current session
token              32    token of the open that started the session
last number        16    number of the last executed request or the open
stored reply       80    opcode, status, address and data of that reply
recency            2     0 for the most recently used entry
idle time          4     seconds since the last executed or resent request
=================  ====  ===============================================

An entry ages when it has executed or resent nothing for 10 s (the replacement
age). A refused request does not count as use. A fifth client's open takes the
least recently used entry once that entry has aged, and its earlier client then
receives no session and must open again. While all four entries are younger
than 10 s, a fifth client's open is answered table full and every open session
is kept. A client that stays idle for longer than the replacement age can
therefore lose its session. An Ethernet reset clears the table.

Receive pipeline
----------------

The MAC checks the frame check sequence, the IPv4 header and the UDP port and
length, and writes the 16-byte payload with the source address and port into a
receive FIFO of four requests. A request that finds the FIFO full is dropped,
as if the network had lost it. The pipeline takes one request per cycle from
the FIFO.

=====  ============  ============================================================
Stage  Name          Work
=====  ============  ============================================================
P      parse         splits the fields, rejects an unknown opcode
L      look up       matches the source against the four entries, picks the entry
                     an open would take, reads the entry and decides on the
                     request (execute, resend or reject)
X      execute       open: takes the next serial. Read or write: one register-bus
                     access. Status: reads the status word
W      write back    writes session, token, last number, stored reply, recency and
                     idle time of the entry
S      send          hands the reply to the transmit path
=====  ============  ============================================================

Look-up reads the table and write-back writes it two stages later, so a request
in L must not decide on an entry that a request in X or W is about to change.
The look-up stage therefore holds a request while the execute or write-back
stage carries a request from the same source address and port, or one that uses
the same entry (its own entry, or the entry that its open takes). A held request
reads the table again in every cycle, and there is no bypass. A reply is formed
from the table as it stood after the earlier request's write-back.

Every stage takes one cycle except X, which waits for the register bus. W and
S never stall. Status reads and unknown opcodes change no entry and are never
held, but they keep their place in the pipeline, so replies leave in the order
the requests arrived. If the transmit path has no room, S drops the reply, which the
client sees as a lost reply. On the wire, requests arrive at least 84 cycles
apart (a 64-byte frame with preamble and gap), so the hold and the stall in X
only delay a request that arrives while an earlier register access is slow.

An Ethernet reset or Ethernet receive reset clears the FIFO, the pipeline and
the table and adds one to the epoch. A request in flight is lost without a
reply, and your host's retry is answered no session.

Register accesses
-----------------

The execute stage issues one access to the register bus and waits for its
acknowledge. An access to a domain that is held in reset, or whose clock
monitor reports a stopped clock, is answered timeout at once without being
issued. Any other access that is not acknowledged within 1024 ``clk_eth`` cycles
(8.2 us) is answered timeout and withdrawn. The bridge into each domain clears
a pending access when that domain's reset is asserted, and a domain without a
clock is held in reset, so a withdrawn access never completes later. A write
answered timeout may or may not have reached its register, so you read it back
or write it again under a new number.

A timeout reply is stored like an ok reply, and a retry receives it again
without a new access.

Implementation notes
--------------------

``register_server`` runs the stages above in ``clk_eth``. The receive FIFO of
four requests, the reply queue of eight replies and the four client records
sit in block RAM. A FIFO entry leaves out the reserved byte. A record holds the
source address and port, the session serial, the token, the last number and
the stored reply. Only an executed open, read or write is stored, so the stored
reply keeps the low two bits of its opcode, one bit for a timeout, the address
and the data. The valid flag, recency and idle time of each entry stay in
flip-flops.

Look-up reads the four records from the block RAM one a cycle and compares each
with the request through one comparator, keeping the fields of the source's own
entry. It then reduces the comparisons to the flags that the rules need and
decides. A decision is used only once nothing that it reads has changed for 10
cycles, so every request waits at least 10 cycles in look-up. A table write,
the once-a-second idle count and any move of a stage restart the count. Look-up
also passes a request only into an empty execute stage, so no request decides
while another is in execute or write-back. That wait holds every request that
the hold on the same source or entry would hold, and more. The extra wait
delays a request as a later arrival would, so the outcomes are those of the
rules above. The 10 cycles lie far inside the 84 cycles between requests on
the wire. Note that the pipeline model checks the hold as stated above, not
this stronger wait.

The queued replies carry no epoch. The epoch is added when the transmitter
takes a reply. Every reset of the server clears the queue and raises the epoch
as it ends, so a queued reply still carries the epoch under which it was
formed. Eight queued replies cover every request that can wait behind a slow
access, one in each stage and four in the receive FIFO.

=====================================  ======  =====
Host interface out of context          Before  After
(runs/ooc-ethernet.md)
=====================================  ======  =====
``register_server``, TRELLIS_COMB      2,711   1,191
``host_interface``, TRELLIS_COMB       5,536   3,827
``host_interface``, TRELLIS_RAMW       114     0
``host_interface``, DP16KD             3       21
=====================================  ======  =====

The 18 added block RAMs are 6 for the FIFO, 7 for the queue and 5 for the
records. The final version meets 167 MHz, a third above ``clk_eth``, on four
seeds (171.5 to 183.1 MHz).

Status words
------------

The status read reads these words of the Ethernet domain. It never times out,
so you can use it while other domains have lost their clock. The clock and reset
state of the other domains follows at the addresses that the specification's
register map gives.

=======  ======  ================================================================
Address  Bits    Contents
=======  ======  ================================================================
0        31:16   epoch
0        15:8    protocol version, 1
0        7:0     number of valid table entries
1        31:24   requests answered out of order (saturating)
1        23:16   requests answered no session (saturating)
1        15:8    requests answered bad opcode (saturating)
1        7:0     opens answered table full (saturating)
2        31:16   datagrams dropped for port, length or a full FIFO (saturating)
2        15:0    replies dropped by the send stage (saturating)
3        31:0    number of the last readout datagram sent
=======  ======  ================================================================

Host rules
----------

Your host keeps, per client, its session identifier, the number of its
outstanding request and the request itself. It accepts a reply only when the
session, number, opcode and address echoes all equal the outstanding request's.
For an open reply, the token in the data word must equal the open's token.
Every other reply is a stale duplicate and is dropped. After a timeout of its
own (10 ms is enough on a local network), the host sends the same datagram
again.

============  ====================================================================
Reply status  What your host does
============  ====================================================================
ok            the request is complete, and the next one takes the next number
timeout       the request is complete and failed, and the next one takes the next
              number
no session    opens again with a newer token, then issues the request again
              under the new session
out of order  never happens for your outstanding request while you keep the
              rules. For an open it means that your token went backwards, so you
              wait for the replacement age and open again
bad opcode    the request was not executed and its number is still free
table full    waits for the replacement age and opens again
============  ====================================================================

Keep one request outstanding per client. If you need parallel accesses, open
more clients on separate UDP ports (up to four in all). A client that sends
its next number before the previous reply has arrived gets correct execution
while nothing is lost, but it cannot recover a lost reply, because the board
keeps only the last one.

Readout datagrams
-----------------

Readout datagrams leave from port 50625 to the destination address and port
that the host writes into the readout registers. Use a port that none of your
register clients uses. Each datagram begins with an 8-byte header, and its
events follow in the format that the specification's readout section gives.

====  =====  ========  ==========================================================
Word  Bits   Field     Contents
====  =====  ========  ==========================================================
0     31:16  epoch     the board's epoch
0     15:8   events    number of events in the datagram
0     7:0    flags     bit 0 set when events were truncated before this datagram
1     31:0   number    datagram number, 0 after each power-up and Ethernet
                       reset, then one more per datagram
====  =====  ========  ==========================================================

Readout datagrams are never acknowledged or resent. A gap in the numbers is a
lost datagram, and a new epoch is a restart of the board.

Model checking
--------------

The protocol and the receive pipeline were model-checked with Murphi (Rumur)
before their RTL was written. You run both models with ``make model``. It runs
outside CI, and it fails on any error, on a run that gives no result within
five minutes, and on a cover point that is never reached.

The message model (``formal/protocol.m``) has two clients and a board that
serves each request at once, with a network of two datagram slots that loses,
reorders and duplicates datagrams. The hosts retry at any time, and a host can
restart (it forgets its session and opens with a newer token) while the board
can reset (new epoch, empty table). A reply that matches the outstanding
request but carries a status that the client's state does not allow is an
error. The pipeline model (``formal/pipeline.m``) replaces the board with the
five stages above, one clock edge at a time, with the client table, the
session counter and one register. The register access either completes or
times out (written or not) after any number of cycles, and the send stage can
lose a reply.

Both models check the same properties with ghost fields that the design never
reads:

* ownership: every reply that reaches a client was produced by that client's
  request,
* data: an accepted reply was produced by executing exactly the outstanding
  request, and a read returns the register value at its execution,
* order: a client's requests execute in the order issued, at most once each,
  so no request executes twice or after a later one,
* sessions: no open ends the session that its client is using, unless the entry
  has aged,
* deadlock: no reachable state is stuck, and in the pipeline model the
  pipeline can always drain (Rumur liveness).

=================================  =======  ========  ======  ==========  ======
Run                                Entries  Requests  States  Time (s)    Result
=================================  =======  ========  ======  ==========  ======
messages, two entries, two tokens  2        2         17.0 M  53 to 150   passed
messages, one entry, three tokens  1        2         18.3 M  63 to 126   passed
pipeline, one entry                1        2         6.0 M   48 to 56    passed
pipeline, two entries              2        2         7.9 M   43 to 94    passed
pipeline, drain check              1        1         0.85 M  26 to 27    passed
=================================  =======  ========  ======  ==========  ======

The times are wall-clock seconds with 15 threads on a machine shared with other
jobs, and each pair is the fastest and slowest run seen. A whole ``make model``
took 10.5 minutes. The drain check is run with one request per client. With
two it passed in 176 s and 226 s, too close to the five-minute limit on a shared
machine to be part of every run.

Seven variants, each with one rule removed, must fail, and ``make model`` runs
them first. Each one's counterexample is a replay case (next section).

====  ================================  =============================================
Case  Rule removed                      Error found
====  ================================  =============================================
02    number must follow the last       a stale retry executes after a later request
03    session must match                an old session's request executes after a
                                        restarted host opens again
04    epoch is part of the session      an old epoch's retry executes in a session
                                        with the same serial
05    a repeated open keeps its         a late copy of the open ends the session
      session
06    an older token is refused         a restarted host's stale open ends its new
                                        session
07    hold on the same entry            two new clients' opens take the same entry
08    hold for reads and writes         a retry behind a slow write executes it
                                        again
====  ================================  =============================================

Earlier versions of the message model found two further holes, which shaped the
rules above. When the session identifier was only a serial and the reply
carried just the board's epoch, a no session reply to a request from before a
reset and host restart matched the restarted host's request with the same
serial and number (case 01). The reply now echoes the full identifier. And when
every open with a different stored reply started a new session, late copies of
retried opens ended live sessions without bound. The token rules now stop that.

What the models leave out:

* Sizes. Two clients, tables of one and two entries, two datagram slots, two
  requests per client, one board reset, one host restart, one duplication and
  one aging event per run. Loss, reordering and retries are unbounded. The
  drain check runs with one entry and one request per client only.
* Wrap-around. Numbers, tokens and serials never wrap in the models (the RTL
  has 16, 32 and 16 bits). Tokens and epochs never repeat. A datagram that is
  delayed across 65,536 requests of one session could still execute.
* Values. In the message model reads and writes are one access opcode without
  values or timeouts, and the address and opcode echoes are not compared. The
  session and number alone keep the checks passing. Status reads and bad
  opcodes, which change no entry, are in neither model.
* Network in the pipeline model. The network and the receive FIFO are folded
  into the parse stage, so one request waits ahead of look-up. Replies go
  straight to the client or are lost, and stale requests older than the
  client's current one come only from the message model. There is no host
  restart.
* Time. The replacement age, the 84-cycle request spacing and the 1024-cycle
  timeout are not counted. Aging and the bus outcome are free choices.
* Liveness of the message model. Rumur's liveness pass needed hours for it, so
  the model checks only for stuck states and asserts that no stale open ends a
  live session. A livelock, such as two hosts that keep replacing each other,
  would not be found.

The model also showed that the same-source half of the hold adds nothing while
the same-entry half is in place, with one or two entries. It is kept because it
keeps a retry behind its original even if the choice of the entry to take
could change between two look-ups in a larger table.

Replay cases
------------

Each counterexample is kept as a replay case under
``tests/cases/register_protocol/``. A case is a text file that a testbench
replays against the protocol block. The block's register bus is connected to a
model that holds a 32-bit register at every address and acknowledges each
access one cycle after it starts. Lines run in order. A ``#`` starts a comment,
and the first line is a comment that states what the case shows.

=================================================  ==================================
Line                                               Meaning
=================================================  ==================================
``client NAME ADDRESS PORT``                       defines a source, for example
                                                   ``client A 10.1.0.10 49152``
``send NAME OPCODE [FIELD=VALUE ...]``             sends one request, starting as
                                                   soon as the previous frame has
                                                   left the wire. Fields that are
                                                   not given are 0
``expect NAME OPCODE STATUS [FIELD=VALUE ...]``    the next reply to NAME must carry
                                                   this opcode and status and every
                                                   field given. It waits for up to
                                                   100 us
``wait CYCLES``                                    idles the wire for CYCLES
                                                   ``clk_eth`` cycles
``stretch CYCLES``                                 the bus model acknowledges the
                                                   next access CYCLES cycles after
                                                   it starts. 1025 or more gives a
                                                   timeout
``accesses COUNT``                                 the bus saw exactly COUNT
                                                   accesses since the previous
                                                   ``accesses`` line or the start
``reset ethernet``                                 holds the Ethernet and Ethernet
                                                   receive resets for 16 cycles.
                                                   The next ``send`` starts in the
                                                   first cycle after release
``differ $X $Y``                                   the two bound values differ
=================================================  ==================================

Opcodes are ``open``, ``read``, ``write`` and ``status``. Statuses are ``ok``,
``out-of-order``, ``no-session``, ``timeout``, ``bad-opcode`` and
``table-full``. The fields are ``session``, ``number``, ``address``, ``data``,
``token`` (the data word of an open or its reply) and, in an ``expect`` only,
``epoch``. Values are decimal or ``0x`` hexadecimal. A value ``$NAME`` in an
``expect`` binds the field on its first use and must be equal on every later
use, and in a ``send`` it inserts the bound value.

====  ======================================  =====================================
Case  File                                    What it shows
====  ======================================  =====================================
01    ``01_stale_no_session.txt``             a no session reply to a request from
                                              before a reset echoes the old session
02    ``02_old_number_after_later.txt``       a stale retry is out of order after a
                                              later request
03    ``03_old_session_after_reopen.txt``     a request of the old session is no
                                              session after the host opens again
04    ``04_old_epoch_same_serial.txt``        a retry from before a reset is no
                                              session although its serial recurs
05    ``05_repeated_open.txt``                a late copy of the open keeps the
                                              session and its number
06    ``06_older_token.txt``                  a stale open with an older token is
                                              refused
07    ``07_two_opens_behind_slow_read.txt``   two new clients' opens queued behind
                                              a slow access take different entries
08    ``08_retry_behind_slow_write.txt``      a retry that arrives during a slow
                                              write or a timeout executes nothing
09    ``09_retry_after_reset.txt``            two interleaved clients, and a retry
                                              in the first cycle after an Ethernet
                                              reset
10    ``10_fifth_client.txt``                 a fifth client gets table full while
                                              four sessions are active
====  ======================================  =====================================

Cases 09 and 10 are not counterexamples. Case 09 covers the test that the
design review asks for with this protocol, and case 10 covers the replacement
rule in a table of four, which the models hold at one and two entries. No case
covers an aged entry, because aging needs 10 s of simulated time.
