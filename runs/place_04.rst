Placement without timing-driven mode
====================================

Global placement is 627 of the 751 s of the placement step in
``place_03``, most of it in the two timing-driven rounds, each of which
runs ``repair_design`` and rebuffering over the whole netlist. Since CI runs the flow
through placement, we placed the database of ``place_03`` once more with
plain global placement, everything else unchanged.

==========================  ==============  ==============
                            place_03        place_04
==========================  ==============  ==============
timing-driven               yes             no
global placement            627 s           52 s
whole placement step        751 s           168 s
setup WNS at SS             +10.1 ps        -199.7 ps
TNS at SS                   0               -12,670.9 ps
peak 10 um bin density      64%             63%
global-route usage          11.72%          12.67%
overflow                    0               0
==========================  ==============  ==============

Without it, the paths that cross from one band to another fail first::

    from         to             worst ps endpoints
    pixel_in     interp           -199.7       378
    state_store  config           -172.8        32
    pixel_in     gain_path        -132.3         6
    converter    converter         -93.9        33
    pixel_in     power_est         -74.6       103

The placement step has no timing repair, so plain placement misses the
target of -48 ps by 150 ps. Timing-driven placement stays, and the step
keeps its 12 to 13 minutes.

Not checked: the database of this run was not kept.
