Bank lead of the full flow
==========================

Releases 1.1 and 1.2 carry the clock tree of release 1.0. Built to the
end from the 1.1 RTL, the project's own flow missed the clock report's
bank lead band at the slow corner: bank C0 led its registers by
1.051 ns, over 1.00 ns, and banks F0 and F3 by 0.594 and 0.556 ns, under
0.60 ns (``runs/eco.rst``).

Cause
-----

The tree script hung each bank on a tap of the finished register tree,
with a ``sg13g2_buf_16`` beside the tap, and searched the taps near the
bank for one whose arrival plus the branch delay came closest to its aim.
We timed the taps and registers of a tree built on the 1.2 RTL with the
spare islands in place, before any bank was hung on it:

- The registers near every bank arrive within a few tens of ps of each
  other, at about 2.79 ns (2.66 to 2.90 ns over the core clock), so every
  bank aims at about 2.0 ns.
- The clock pad sits on the south edge at x = 2,671 um. F0 and F3, the
  banks farthest from it, lie 4.5 and 4.9 mm away by Manhattan distance,
  and the earliest taps within 1,200 um of F0 arrive at 1.73 ns
  (1,142 um away), 1.86 ns and 2.03 ns (603 um away). A branch that long
  takes 0.4 to 0.5 ns, so F0 and F3 could not be clocked before about
  2.2 ns, and their lead stayed under 0.6 ns.
- C0 and the banks near the pad saw early taps everywhere. The search
  stopped at the first tap within 0.08 ns by its estimate of the branch,
  and the branch, timed again after repair and routing, came out shorter.
- The aim counted only the registers driven directly by the taps' nets,
  while the report averages every core clock register within 300 um,
  whatever its branch. On this floorplan the two sets coincide, but
  nothing held them together.
- Repair and legalization after the tree moved the registers' arrivals
  by about 0.1 ns, after the banks had been aimed.

So the tree's topology left the far banks no early enough source, and
the search had no way to add delay where a near bank needed it.

Fix
---

``flow/cts.tcl`` gives the banks a clock spine of their own from the
clock pad: a trunk of ``sg13g2_buf_8`` every 500 um up the logic east of
the banks, a rail along each channel, and a ``sg13g2_buf_16`` beside each
bank's clock pin fed from the nearest rail buffer. The register tree's
root is then moved behind a chain of ``sg13g2_buf_4`` on the pad net,
one at a time, until the bank with the longest spine path can reach its
aim with 0.05 ns to spare. Delay cells and buffers in front of each bank
buffer close the rest, and one more small buffer of the best drive is
added where a step is too coarse. The aim is counted from every core
clock register within 300 um of the bank's clock pin, spares left out,
as the clock report counts it, and the banks are aimed again after the
tree's repair. The placement estimate read the leads 0.02 to 0.09 ns
longer than extraction on the first 2.0 layout, so the aim stands
0.85 ns ahead, inside the band of 0.6 to 1.0 ns.
