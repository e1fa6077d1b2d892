04 M7 straps beside the reserved tracks
=======================================

After an RTL change moved the core from 249.10 to 248.67 um wide, the
floorplan stopped at its grid check::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (249.7500, 166.8690) on M6 for nets: VDD, VSS
    [ERROR PSM-0025] VDD does not contain any terminals

The M7 straps, which carry the block pins, were gone. They had been placed
with ``-snap_to_grid`` on a track grid that lacks the reserved tracks, and
that had only worked by chance. Centred on kept tracks by an explicit offset,
pdngen still left one strap per net: each kept track lies next to a reserved
one, and a strap there stands exactly at M7 minimum spacing (32 nm) from the
reserved track's blockage, which pdngen refuses.

The offset is now computed so that every strap is centred on a kept track,
with the pitch and the VDD to VSS spacing in whole multiples of three tracks,
and the M7 blockages are made after pdngen. The router sees both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M7 straps, VDD and VSS
     - 0 (``-snap_to_grid``), 1 each (on-track offset, blockages first)
     - one every 10.752 um for each net
   * - Floorplan check
     - 31 M7 shapes off the track grid
     - ``FLOORPLAN CHECK PASS: 2108 items``

The floorplan check now also fails on any M7 supply shape that is off the
track grid or on a reserved track.
