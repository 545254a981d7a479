Run r12: routing trial of the abstracts at a top
================================================

The routing trial (``make check-trial``, ``flow/handoff_trial.tcl``) places a
revision's abstract as a fixed macro in the smallest top that reaches every
signal pin: a die of 216.000 x 412.560 um, larger than the block by 8.64 um on
each side, one top pin on the die's edge facing each of the block's 1,248
signal pins, on the pin's layer and in line with it, and a net from each. The
supplies are left out. The nets are routed with global and detailed routing on
M2 to M7. The trial fails when a block pin has no access point (the router's
pin access search, and the abstract's own obstructions: none of the pin's
layer may overlap or touch the pin or lie within the layer's minimum spacing
of it into the block), when a net is open, or when the router leaves any
violation. The router's lines of this run are in
``tools/logs/r12_routing_trial.txt``.

All trials ran on the layouts of release run r11 (commit dbc6373), four
threads, about 5 s each.

Release 1.0 abstracts
---------------------

The committed abstracts of release 1.0 (``views/REV/REV.lef`` at dbc6373)
fail the trial, each revision with the same figures:

- 1,248 signal pins; the router's pin access search found no access point on
  ``ahb_hrdata[13]`` (north edge, M5) and stopped with that error;
- 1,245 pins lie under or within spacing of an obstruction of their own layer
  (three lie clear of them);
- all 1,248 nets were routed and none is open, but the router left 14
  violations at block pins after 7 rounds: 8 metal spacing and 4 end-of-line
  keep-out on M4 (west and east edges), 2 metal spacing on M5 (north edge),
  each naming the block. The router gives their cause as pins hemmed in by
  obstructions.

So the release 1.0 abstracts do not route cleanly, even with a router that
accepts a pin under an obstruction of its own layer as reachable (see below).

Renewed abstracts
-----------------

With a window cut around each signal pin (commit f2a7df0, ``doc/handoff.rst``,
section Abstract), the abstracts of all three revisions pass: 1,248 pins, every
one with an access point (7,786 access points against 5,442 before), none
under or near an obstruction of its layer, 1,248 of 1,248 nets routed, no
violation. Each net is a straight wire on its pin's layer: 10,794 um of wire
and no via.

The abstract stage reported for each revision 1,248 windows with no metal of
another net, the grid or a cell in them, and 3,563 shapes of the pins' own
nets inside; 115 obstruction rectangles were cut into 1,415 pieces. The file
grew from 2,807,264 to 2,860,127 bytes.

Damaged copies
--------------

``make check-trial-test`` runs the trial on the committed base abstract,
which must pass, and on two damaged copies, which must fail for the reason
that their case file gives:

- ``tests/cases/trial_buried_pin.sed`` buries ``in_data[0]`` (west edge, M4)
  in an M4 obstruction 2 um deep and 0.056 um wider than the pin on each side,
  with no opening. The trial fails with ``pin in_data[0] has no access point``
  from the obstruction test. The router alone passed this copy: its pin access
  found an access point on the buried pin and the route had no violation, which
  is why the trial tests the obstructions itself.
- ``tests/cases/trial_pin_above.sed`` moves ``in_data[0]`` to M8, above the
  routing layers. The router's pin access finds no access point on it or its
  top pin, global routing stops, and every net is reported open (the check of
  ``net in_data[0] is open`` is the case's expectation). A single open net
  among routed ones has not been produced as a case.
