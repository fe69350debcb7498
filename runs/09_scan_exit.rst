Run 09: memory writes on the return from a scan shift
=====================================================

The scan shift check (``make scan_shift``) gained a second phase: after the shift every
chain is loaded once more with ones, ``scan_en`` and both resets fall together, the
resets are held for their minimum lengths with both clocks at their functional periods,
and every memory word is compared with a copy taken before ``scan_en`` fell. On the
stitched database of commit 1585f32 the shift itself passed and the return did not::

    scan: 6758 shift cycles, 0 memory words changed, 0 write or chip enables seen
    scan: exit after a ones load (weight write request 1), resets 8 clk and 4 ring_clk cycles
          after 0 ring_clk edges, 300 ring_clk cycles idle: 5 memory words changed (track 1,
          weight 1, embedding 1, neighbour 1 and 1), write enables at the macro pins 1, 1, 2, 2, 1
    exit: weight RAM row 127 was 5a3c017ff0e1f80e, now ffffffffffffffff

A random last load also wrote a weight row (115), and so did resets that fell three
``ring_clk`` edges after ``scan_en``. A zeros load passed.

Cause
-----

The request flops in front of each memory are scan flops without a reset. On the first
clock edge after ``scan_en`` falls the memory takes whatever the last load left in them.
No synchronous reset reaches them in time, since the reset synchronizers are on the
chains as well and hold pattern data too. The ``scan_en`` gate of DR-7 covers only the
shift itself.

Fix
---

Each memory's write or chip enable at the macro pin is also ANDed with the reset pin of
its clock domain (``rst_n`` for the track buffer, the embedding RAM and the neighbour
lists, ``ring_rst_n`` for the weight RAM). The interface note now requires both resets to
be low when ``scan_en`` falls, and says that a weight write in the two ``ring_clk``
cycles around the fall of ``ring_rst_n`` can be lost. The reset pins then reach the macro
pins directly, so the sign-off configuration lists those paths as crossings of their own.

On a copy of the RTL with the change, a start state in which every flop holds 1 and 50
random start states wrote no memory, where the RTL before it wrote the weight RAM in 24
of the 50. The twelve testbench runs, coverage (99.4% of lines, 99.2% of branches) and
lint at 22, 24 and 28 lanes pass. The mutants check gave 27 of 30 and 19 of 20, the same
as the RTL before the change, whose default draw has the same four survivors (the
verification notes explain each).

Still open: the gate-level result of the changed RTL, which needs the stitched database
of run 11, and a check that a reset falling later than ``scan_en`` is refused, which the
interface note forbids but nothing enforces.
