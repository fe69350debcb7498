Run 01: first synthesis at 24 lanes
===================================

The first ORFS synthesis of the full RTL at the planned 24 MAC lanes, at the slow corner with LVT, RVT and SLVT, an empty adder map and ``SYNTH_ARGS = -noabc``, and DFFHQx4 barred so that every flop has a scan twin.

::

    77061 1.15E+04 cells
      210   55.112   ICGx1_ASAP7_75t_L
    Chip area for module '\tjb': 11489.289380

The count is 54% over the planned 50,000 cells. The plan had estimated the graph builder at 8,000 cells, the jet builder and sorter at 4,500 and the neighbour sum at 3,500. The unit authors' own counts were 16,500, about 12,000 and 4,600, because the distance lanes carry six sorted 23-bit entries each, the jet builder a 32 x 61-bit register bank, and the neighbour sum a 32:1 read multiplexer. A lane costs about 700 cells in the flow's mapping, so no lane count within 22 to 28 comes near 50,000.

Decision: ``MAC_LANES`` goes to 22, the least that the lockstep schedule allows, and the planned size is corrected upward (run 04).
