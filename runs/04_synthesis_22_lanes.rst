Run 04: synthesis at 22 lanes
=============================

The same synthesis settings as run 01, from a clean clone with ``MAC_LANES = 22``.

::

    75720 1.13E+04 cells
    Chip area for module '\tjb': 11333.968640

=============  ==========  ==============
Lanes          Cells       Area (um2)
=============  ==========  ==============
24 (run 01)    77,061      11,489
22 (run 04)    75,720      11,334
=============  ==========  ==============

The two lanes fewer save only 1,341 cells. The outline follows from this area at 54% of the L: a box of 196.56 x 123.12 um (1.60 to 1) with a notch of 29.7% of the width and 40.4% of the height, rounded to the 2.16 um grid. The L holds 21,303 um2, so the synthesized area fills 53.2% of it.
