Mocoa-FE interface
==================

Mocoa-FE is the embedded-atom force engine of one mesh node. This note specifies what is seen at the
ports and in the ring-visible registers of the engine (``mocoa_fe``) and of its pair tile
(``mocoa_tile``), fully enough to verify from. Bit fields are little-endian (bit 0 is the least
significant). Every sum is a two's-complement sum that wraps at its width, and no accumulation
saturates, so results do not depend on the order of pairs, tiles or arbitration.

Engine ports
------------

============== ===== ===== ========== ===== ===================================================
port           dir   width clock      edge  use
============== ===== ===== ========== ===== ===================================================
clk            in    1                west  main clock, 1.35 GHz
rst_n          in    1                west  main reset, active low, asynchronous at the port
pos_data       in    128   clk        west  position link word
pos_valid      in    1     clk        west  position link word valid
pos_credit     out   1     clk        west  one staging entry freed (one-cycle pulse)
force_data     out   128   clk        east  force stream word
force_valid    out   1     clk        east  force stream word valid
force_ready    in    1     clk        east  force stream ready
ring_clk       in    1                north register ring clock, 100 MHz, asynchronous to clk
ring_rst_n     in    1                north ring reset, active low, asynchronous at the port
ring_in_data   in    32    ring_clk   north ring request word
ring_in_valid  in    1     ring_clk   north ring request word valid
ring_out_data  out   32    ring_clk   north ring response word
ring_out_valid out   1     ring_clk   north ring response word valid
scan_en        in    1                south scan shift enable, also the clock gates' test enable
test_mode      in    1                south test mode (held 1 in shift, 0 in functional use)
scan_in        in    37               south scan chain inputs (32 tile chains, 4 clk chains, 1 ring_clk chain)
scan_out       out   37               south scan chain outputs, same order
============== ===== ===== ========== ===== ===================================================

In functional use scan_en and test_mode are 0. Chains 0 to 31 belong to the tiles (tile ``t``
has chains ``8t`` to ``8t+7``), chains 32 to 35 to the top's clk logic and chain 36 to the top's
ring_clk logic.

Port timing
-----------

The engine's port budgets are 330 ps for the position link (pos_data, pos_valid and pos_credit),
370 ps for the force stream (force_data, force_valid and force_ready) and 4 ns for the ring ports.
Each counts from the mean clock arrival at the engine's own registers of the port's clock, that
is the top's registers and not those inside the tiles, at each corner. An input may change from
that arrival until its budget after it, and must then hold until the next arrival. An output
changes no earlier than that arrival and is stable from its budget before the next arrival.
The router's and the integrator's registers that meet these ports must be clocked at that
arrival. The engine's timing views carry it as the clock latency of the port registers, and every
port register lies within 5% of the clk period (37 ps) of the mean. Sign-off's port-budget and port-skew checks and
the flat timing across both levels count from the same arrival.

Step and pass sequence
----------------------

A step has a density pass and a force pass. The router sends, for each pass:

#. a PASS header (step number, pass, far flag);
#. RECORD words, each written into the position banks of the tiles in its mask;
#. COMMAND words, one per pair group;
#. a PASS_END word.

Coefficient and embedding tables are written with COEF and EMBED words, which may stand wherever a
RECORD word may, and also before the first PASS header. After the density pass the engine sends one EMBED_OUT word per home atom, then a
DENSITY_DONE word. The router then sends the force pass, with the same atoms at the same record
indexes and the embedding derivative F' filled in (home atoms from the EMBED_OUT words, halo atoms
from the neighbouring nodes). After the force pass the engine sends one FORCE word per home atom,
then a STEP_DONE word. The router need not wait for STEP_DONE before it sends the next step. The
next PASS header may follow the force pass's PASS_END at once, because words take effect in link
order.

The header's far flag alone decides whether a step is far. The router makes far every fourth step,
the first step after every rst_n, every step in which home slots are reassigned, and the first step
after a write of INNER, CUTOFF or INNER_AB (late-change revision). On a far step every pair inside
the cutoff is evaluated, and the shell terms are written to the slow cache. On a near step shell
pairs are dropped and the cached shell terms are added. A threshold write does not mark the slow
cache invalid, so a near step after it would add shell terms classified with the old thresholds and
set no error bit. Both headers of a step carry the same step number and far flag; each pass acts on
its own header.

Position link
-------------

The link is a credit link with no ready signal. After rst_n ends the engine returns the staging depth
of 512 entries as 512 ``pos_credit`` pulses, one per cycle, and afterwards one pulse for each staging
entry that it frees. The router sends a word (``pos_valid`` high for one cycle) only while it holds a
credit, and each word spends one credit.

The first pulse follows the 19th rising edge of clk at which rst_n is high, counting the first such
edge as 1. Two of these edges pass in the reset synchronizer and 16 cycles while the tiles leave
reset. An rst_n that rises within a setup time of an edge may be taken at the next edge. In test mode
the first pulse comes two edges sooner (see Resets).

rst_n also clears the router's credit counter and abandons the current step: the router holds
``pos_valid`` low from the time rst_n is asserted until it receives its first credit after reset,
and then starts with a far step. Words sent while rst_n is asserted, or before the first credit, are
discarded. The engine never accepts more words than it has returned credits since reset; a word
beyond that is undefined behaviour.

Link word types are in bits [127:124]. Reserved bits are sent as 0 and ignored. A word of any other
type is discarded and its credit returned.

=========== ==== ===================================================================================
word        type fields
=========== ==== ===================================================================================
PASS        1    [123] pass (0 density, 1 force), [122] far, [121:106] step number
RECORD      2    [123:120] tile mask, [119:110] record index, [109] species, [103:80] x, [79:56] y,
                 [55:32] z, [31:0] F' (force pass; 0 in the density pass)
COMMAND     3    [123:122] tile, [121:86] four i slots, [85:76] near start, [75:65] near count,
                 [64:55] far start, [54:44] far count
COEF        4    [123:116] table address, [63:0] coefficient word (written to every pipeline's table
                 in every tile)
EMBED       5    [123:116] table address, [63:0] embedding word
PASS_END    6    none
=========== ==== ===================================================================================

An i slot is 9 bits, ``{valid, home slot[7:0]}``, slot 0 in bits [94:86] and slot 3 in [121:113].
Home atoms of a tile occupy record indexes 0 to 255, and a home atom's home slot equals its record
index. Records 256 to 1023 hold halo atoms. A range is ``count`` records from ``start`` in index
order, wrapping from 1023 to 0; a count of 0 is an empty range. Slots at or above the tile's
pair pipeline count (``PAIR_PIPES``, read from the tile's INFO register) must not be valid. Every
home atom of a pass stands in exactly one valid slot of exactly one command of its tile, so it gets
exactly one EMBED_OUT word or FORCE word per pass.

RECORD, COEF and EMBED words change tables that the passes read, so they are applied only while no
pair of an earlier command is in flight: the distributor holds such a word until every tile and the
merge have finished all earlier commands. The order of words on the link is the order in which they
take effect.

Staging
-------

Link words are staged in two 256x128 banks used as one FIFO of 512 entries, with entry ``k`` in bank
``k mod 2``. The receiver writes one entry per cycle and the distributor reads one. When both address
the same bank in one cycle the write goes first and the read follows in the next cycle. This costs
at most one read cycle each time the two pointers fall into step, and never reorders or loses a
word.

Force stream
------------

``force_data`` is a valid/ready stream: a word transfers in a cycle with ``force_valid`` and
``force_ready`` both high. A word, once valid, is held unchanged until it transfers. force_ready may
stay low for any time; the engine then stops issuing pairs once its buffers are full, and no word is
lost. Word types are in bits [127:124].

============ ==== ==================================================================================
word         type fields
============ ==== ==================================================================================
EMBED_OUT    1    [123:122] tile, [121:114] home slot, [63:32] rho, [31:0] F'
FORCE        2    [123:122] tile, [121:114] home slot, [95:64] Fx, [63:32] Fy, [31:0] Fz
DENSITY_DONE 3    [121:106] step number, [105] far
STEP_DONE    4    [121:106] step number, [105] far, [3:0] slow-cache error, one bit per tile
============ ==== ==================================================================================

Within one tile, EMBED_OUT and FORCE words leave in command order, and within a command in slot order
(slot 0 first), for the valid slots. A command whose ranges are empty still gives each valid slot
its word, built from zero pair sums, to which a near step adds the cached slow terms. Words of
different tiles interleave in any order. DENSITY_DONE follows every EMBED_OUT word of its pass, and
STEP_DONE every FORCE word of its pass.

A FORCE word reaches force_data within six cycles of leaving its tile's output register, with
force_ready high and no other tile's word waiting. An EMBED_OUT word also passes the embedding unit
and reaches force_data within 11 cycles of leaving its tile's output register under the same
conditions.

Pair evaluation
---------------

For a COMMAND, each valid i slot is paired with every record of the near range and then, on a far
step, of the far range. On a near step the far range is skipped. For a pair of i and j:

#. The pair is dropped if j and i are the same record index.
#. ``d = x_j - x_i`` is taken per axis. x, y and z are unsigned, and d is their full difference,
   which does not wrap at 24 bits. If any axis lies outside -32768 to 32767 the pair is dropped, so
   a pair across the 0/2^24 seam is dropped.
#. ``r2 = dx*dx + dy*dy + dz*dz`` as 32-bit unsigned. If ``r2[31:30]`` is not 0 the pair is
   dropped: the cutoff radius is at most 32768, because differences are cut to 16 bits there.
#. With ``c = r2[31:22]``, the pair is inner if ``c < INNER``, shell if ``INNER <= c < CUTOFF``,
   and dropped otherwise. A CUTOFF above 256 therefore acts as 256.
#. On a near step shell pairs are dropped. Inner pairs go to the atom's fast sum and, on a far step,
   shell pairs to its slow sum.

The species bits give the pair type: AA (both 0), AB (they differ), BB (both 1).

The coefficient table is 256 words of 64 bits, the same in every pipeline. In each entry below, the
value ``v`` and slope ``k`` are signed 16-bit numbers, and an interpolated value is
``(v << 16) + k * f``, wrapped to 32 bits, where ``f`` is an unsigned 16-bit fraction.

Density pass. The table address is ``{2'b00, r2[29:25], unlike}``, where ``unlike`` is 1 for an AB
pair, and ``f = r2[24:9]``. The entry is word bits [63:32] for AA and for AB, and bits [31:0] for
BB, with ``v`` in its upper and ``k`` in its lower half. The pair's term is the interpolated density
rho_t(r2), which depends on the pair type, so that the force pass's rho'/r of the same type is its
derivative.

Force pass. The table address is ``{region, r2[29:24]}``, with region 1 for AA, 2 for AB and 3 for BB,
and ``f = r2[23:8]``. Both passes thus spread their segments over the whole cutoff sphere. Word bits [63:48] and [47:32] are ``v`` and ``k`` of phi'/r, giving ``gp``;
bits [31:16] and [15:0] are ``v`` and ``k`` of rho'/r, giving ``gr``. Then

* ``sf = F'_i + F'_j`` (32 bits, wrapping);
* ``t = (sf[31:16] * gr) >>> 16``, a signed 16 by 32 product, bits [47:16];
* ``s = gp + t`` (32 bits, wrapping);
* the term on each axis is ``(s * d) >>> 16``, a signed 32 by 16 product, bits [47:16].

The force on i is the sum over its pairs of ``s * d_ij``, with ``d_ij = x_j - x_i``, so a repulsive
core (phi'/r negative) pushes i away from j.

Embedding. The embedding table is 256 words of 64 bits, bits [63:32] a signed value ``V`` and bits
[31:0] a signed slope ``K``. For a home atom of species ``s`` and total density ``rho``, the address
is ``{s, rho[31:25]}``, ``f = rho[24:9]``, and ``F' = V + ((K * f) >>> 16)``, a signed 32 by unsigned
16 product, bits [47:16], the sum wrapped to 32 bits.

Slow cache
----------

The top keeps a slow cache word per home slot of each tile: bits [127:32] the slow force (x, y, z in
bits [127:96], [95:64], [63:32]) and bits [31:0] the slow density. It also keeps one valid bit per
tile, which rst_n clears and the end of a far step's force pass sets.

============ ===================================================================================
pass         action for each home atom
============ ===================================================================================
far density  The cache word is written as slow force 0 and the slow density. rho is fast plus slow.
far force    The cache word is read and written back with the new slow force and its slow density
             kept. The force is fast plus slow.
near density rho is the fast density plus the cached slow density.
near force   The force is the fast force plus the cached slow force.
============ ===================================================================================

On a near step, for every tile whose valid bit is clear, the slow terms are taken as zero, the tile's
bit is set in the STEP_DONE word's slow-cache error field and in the STATUS register, and no SRAM
content reaches a result. The end of a far step's force pass sets all four valid bits.

Register ring
-------------

The ring carries one access at a time. A request is two words with ``ring_in_valid`` high: a header
``{[31] write, [15:0] address}``, whose bits [30:16] are ignored, and then a data word (ignored for
a read), in the next cycle with ring_in_valid high. A header whose next cycle has ring_in_valid low
is discarded with no response, and a write header discarded this way changes no register. The ring
side then takes the next word with ring_in_valid high as a new header, which may come in the cycle
right after the low one.

The response is two words in consecutive cycles with ``ring_out_valid`` high: a
header ``{[31:30] status, [15:0] address}`` and a data word (the read data; 0 for a write or an
error). A word that arrives after a request's data word, up to and including the cycle of the
response's data word, is discarded alone, with no response. The first word after that cycle is
taken as a header, even if it is the data word of a discarded request.

====== ==========================================================
status meaning
====== ==========================================================
0      done
1      the clk side was in reset during the access; data is 0
2      no register at this address; data is 0
====== ==========================================================

Address bits [15:12] select the target (0 the top, 1 to 4 tiles 0 to 3) and bits [3:0] the register;
bits [11:4] must be 0. Any other target, or nonzero bits [11:4], gives status 2. Within a target, an
unlisted register reads 0 and ignores writes, with status 0.

Top registers:

======= ======= ====== =============== =====================================================
address name    acc    reset           fields
======= ======= ====== =============== =====================================================
0x0000  INFO    ro     0x4d460100 + P  [31:16] 0x4d46, [15:8] revision 1, [7:0] PAIR_PIPES
0x0001  STATUS  ro/w1c 0               [3:0] sticky slow-cache errors, [7:4] slow-cache valid
                                       bits, [8] a pass is active, [31:16] step number of the
                                       last PASS header; writing 1 to a bit of [3:0] clears it
0x0002  SCRATCH rw     0               [31:0]
======= ======= ====== =============== =====================================================

Tile registers (target 1 + tile):

======= ======= ===== ===== ==============================================================
address name    acc   reset fields
======= ======= ===== ===== ==============================================================
0x0     INNER   rw    0     [9:0] inner-shell threshold
0x1     CUTOFF  rw    0     [9:0] cutoff threshold
0x2     PAIRS   ro/wc 0     [31:0] pairs retired; a write to PAIRS or ACTIVE clears both
0x3     ACTIVE  ro/wc 0     [31:0] active cycles, summed over passes
0x4     (spare) ro    0     reserved for a second inner-shell threshold
0x5     INFO    ro          [7:0] PAIR_PIPES, [15:8] revision 0
0x6     SCRATCH rw    0     [31:0]
======= ======= ===== ===== ==============================================================

Unlisted bits of a register read 0 and ignore writes.

PAIRS counts every pair issued and retired, dropped ones included (a command with ``n`` valid slots
and ``m`` records in its evaluated ranges counts ``n*m``). In each pass, ACTIVE grows by the cycles
from the tile's first pair issued to its last pair retired, both included. A pass's throughput is
therefore PAIRS over ACTIVE, at most PAIR_PIPES per cycle.

INNER and CUTOFF are written only between passes. A write while a pass is active takes effect for
the pairs classified after it, at a point that is not specified.

Late-change revision
--------------------

Two revisions of the tile are delivered. The base revision is specified above. The late-change
revision adds a second inner-shell threshold for pairs of unlike species (AB pairs), held in a new
tile register at the spare address. The engine's ports, the top's registers and everything else in
this note are the same in both revisions.

======= ========= ===== ===== ==========================================================
address name      acc   reset fields in the late-change revision
======= ========= ===== ===== ==========================================================
0x4     INNER_AB  rw    0     [9:0] inner-shell threshold for AB pairs
0x5     INFO      ro          [7:0] PAIR_PIPES, [15:8] revision 1
======= ========= ===== ===== ==========================================================

In the base revision, address 0x4 reads 0 and ignores writes, and INFO reads revision 0. A read or
write of 0x4 completes with status 0 in both revisions. INNER_AB is cleared by rst_n, like INNER,
and is written only between passes, with the same rule for a write during a pass.

The classification of step 4 of the pair evaluation becomes: with ``c = r2[31:22]`` and the
threshold ``T = INNER_AB`` for an AB pair and ``T = INNER`` for an AA or BB pair, the pair is inner
if ``c < T``, shell if ``T <= c < CUTOFF``, and dropped otherwise. AA and BB pairs therefore behave
as in the base revision, and INNER no longer affects AB pairs. For example, with ``INNER_AB = 40``
and ``CUTOFF = 100``, an AB pair is inner at ``c = 39``, shell at ``c = 40`` and ``c = 41``, shell
at ``c = 99`` and dropped at ``c = 100``. After rst_n both thresholds are 0, so no pair is inner
until they are written.

Resets
------

Each reset must be held low for at least 80 ns (108 clk cycles, 8 ring_clk cycles), and both clocks
must run while it is low.

rst_n alone clears the clk domain: staging, the pass state, the tiles' pipelines and sums, credits,
the slow-cache valid bits, STATUS, INNER, CUTOFF, PAIRS, ACTIVE and both SCRATCH registers. SRAM
contents (position banks, tables, slow cache) are kept but are stale, so the router rewrites
records and the cache is marked invalid. While rst_n is low, pos_credit and force_valid are low and
pos_valid and force_ready are ignored. A ring access during rst_n ends with status 1.

ring_rst_n alone clears the ring side of the ring interface. While it is low ring_out_valid is low
and ring_in_valid is ignored. An access in flight is abandoned without a response; a write in it may
or may not take effect. The ring side accepts a request header from the third ring_clk rising edge
after ring_rst_n rises; an earlier word is ignored.

Ring access across rst_n. The ring side sees the clk side's reset through a synchronized in-reset
flag. The clk side raises the flag when rst_n falls and keeps it high until the ring side's view of
it has come back through a second synchronizer, so the ring side sees every reset, however short.
The clk side takes a request only once its flag has fallen and the returned view has fallen too,
at most four ring_clk cycles after rst_n rises, and only after it has seen the request line low since
its reset. An access that overlaps rst_n, or starts within five ring_clk cycles after it ends,
completes with status 0 and the true data or with status 1 and data 0. It is never performed twice,
never performed after rst_n has risen if it completes with status 1, and never completes with status 0
and data other than the register's. A write that completes with status 1 therefore leaves the
register at its reset value. The read data and response status registers of the clk side are not
reset; they change only when a new request is accepted.

Shorter rst_n pulses. A pulse of rst_n of 10 ns or more clears the clk domain as a full reset
does, and the ring handshake behaves as across a full reset, for every length from 10 ns up. A ring
access in flight across the pulse completes with status 1 and data 0 and is not performed after it,
or, if the clk side answered it before the ring side saw the flag, with status 0 and the true data.

Test mode. With test_mode at 1 and scan_en at 0, each synchronized reset follows its port directly.
Assertion acts at once, as in functional use. Release skips the synchronizer's two edges, so the
first credit follows the 17th rising edge of clk at which rst_n is high, and the ring side accepts a
request header from the first ring_clk rising edge after ring_rst_n rises. The engine otherwise
behaves as in functional use.

Pair tile ports
---------------

The tile is hardened and placed four times. Every port is registered inside the tile near its pin.

============= ===== ===== ====== ====================================================================
port          dir   width edge   use
============= ===== ===== ====== ====================================================================
clk           in    1     west   main clock
rst_n         in    1     west   synchronous reset from the top, active low, registered in the tile
ld_valid      in    1     west   load word valid
ld_data       in    128   west   RECORD or COEF link word, as on the link (mask and tile fields unread)
cmd_valid     in    1     west   command valid
cmd_data      in    128   west   command
cmd_credit    out   1     west   one command entry freed (pulse); the top starts with 4 credits
cfg_valid     in    1     west   register access (pulse)
cfg_write     in    1     west   write
cfg_addr      in    4     west   register
cfg_wdata     in    32    west   write data
cfg_ack       out   1     west   access done (pulse), within 8 cycles of cfg_valid
cfg_rdata     out   32    west   read data, valid with cfg_ack
drn_valid     out   1     east   drain word valid
drn_data      out   128   east   drain word
drn_credit    in    1     east   one drain entry freed (pulse); the tile starts with 16 credits
scan_en       in    1     west   scan shift enable
test_mode     in    1     west   test mode
scan_in       in    8     west   scan chain inputs
scan_out      out   8     west   scan chain outputs
============= ===== ===== ====== ====================================================================

The command word is the link COMMAND word with bits [123:122] replaced by ``{pass, far}``, type 3,
or an END word of type 6 with the same two bits, which the top sends to every tile after the pass's
last command.

Drain words, type in bits [127:124]:

======= ==== =============================================================================
word    type fields
======= ==== =============================================================================
DENSITY 1    [123] slow, [122:115] home slot, [114] species, [31:0] density sum
FORCE   2    [123] slow, [122:115] home slot, [114] species, [95:64] Fx, [63:32] Fy, [31:0] Fz
END     3    [123] pass, [122] far
======= ==== =============================================================================

The tile sends its drain words in command order and within a command in slot order. On a far step
it sends the slow word of an atom and then its fast word; on a near step only the fast word. The END
word follows every word of the pass.

A reset of the tile alone is not defined: the tile is reset only with the top.
