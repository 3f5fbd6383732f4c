.. ---------------------------------------------------------------------------
.. r08_power_grid.rst    Power grid over the banks and its static drop
.. ---------------------------------------------------------------------------

=====================
r08: power grid
=====================

Sign-off's ir item failed in run r07 on the routed block, worst at bank 1's
256x64 SRAM::

    OPEN  ir           0 of 2 items passed, 1327 s
            fail drop/VDD: 2.3711 % (at most 2), 14.9 mV at u_bank1.u_count_ram.u_macro (160.424, 158.448)
            fail drop/VSS: 3.156 % (at most 2), 19.9 mV at u_bank1.u_count_ram.u_macro (160.424, 158.064)

The drop was split by layer from r07's own ir files (the specification,
section 10.3). Two parts made most of it. The M6 straps (every 5.4 um) and
the M8 straps (every 21.6 um) both run east and west and were out of step,
so current climbed from M6 to M8 along 32 nm M7 straps, up to 8.4 mV on
VSS. The SRAM current ran along the M4 bars to only three M5 straps of each
net per macro, which took 5.4 mV on VSS and 6.4 mV on VDD.

The grid script now lays each M8 strap over the M6 strap of its net, one
pair every 5.4 um with VDD and VSS 2.7 um apart, and gives every SRAM a
macro grid of M5 straps, VDD and VSS in turn every 1.08 um, connected to
the M4 bars and to the core's M6. M7 and M9 are unchanged, and every
reserved M7 track stays empty (``reserved_track_hits`` finds none).

The grid was built by ``make pdn`` on r07's floorplan and then placed
(``make -o build/tegu_bin/2_floorplan.odb build/tegu_bin/5_place.odb
THREADS=2``). Global and detailed placement gave the same figures as
r07, so the grid costs no placement or timing::

    gpl    slow  wns   -894.1 ps  tns  -667936.0 ps  hold     -4.7 ps
    place  slow  wns    -20.1 ps  tns      -45.3 ps  hold     17.9 ps
    place  cells  75271  cell area   11355.0 um2  utilization  53.0%

``make ci-flow`` and ``make check-floorplan`` pass on that database.

Sign-off's power and ir items do not accept a placed database, since both
need extracted wires::

    ERROR power  error run: extraction found no routed net

They were therefore run on r07's routed database with its supply wires
removed and rebuilt by the grid section of the script (signal wires as
routed, so the database is not DRC-clean and served these two items only),
with ``signoff run signoff/tegu_bin.toml -D stage=r08_grid --only power,ir``::

    PASS  power        4 of 4 items passed, 571 s
    figures: power_mw=84.89
    drop/VDD  0.64429 % (at most 2), 4.06 mV at u_bank2.u_count_ram.u_macro (142.712, 23.328)
    drop/VSS  0.66619 % (at most 2), 4.2 mV at u_bank2.u_count_ram.u_macro (142.712, 22.944)

The ir item still ended FAIL, only because the two pending rows of r07's
drop had nothing left under them, and those rows are removed.

OpenROAD's ``analyze_power_grid`` with r07's power per instance and the
kit's resistances gave the same figures on the same database, which served
for the trials before the sign-off run.

The figures before and after are given in the following table.

=================================== =============== ===============
Figure                              r07             r08
=================================== =============== ===============
drop on VDD (sign-off)              2.37%           0.64%
drop on VSS (sign-off)              3.16%           0.67%
M5 share over the SRAMs             4.3%            11.1%
M8 share of the core                14.7%           57.8%
global placement, slow WNS          -894.1 ps       -894.1 ps
detailed placement, slow WNS        -20.1 ps        -20.1 ps
=================================== =============== ===============

Not checked: the new grid has not been through detailed routing, DRC or
LVS. Its via arrays are the same kinds as r07's, which passed both, but
the denser M8 and the SRAM straps have still to be seen by the router and
the deck on the next full build. The SRAM power rests on fixed figures,
so the drop is an estimate.
