Parasitic correlation (run corr-1)
==================================

Placement read -0.795 ns, the tree -0.47 ns and global route -0.18 ns, but
the routed database of run flow-tier read -3.76 ns on sign-off's scaled
parasitics. Every repair ahead of routing had worked on loads that were a
fraction of the real ones, so we compared the estimate with the extraction
net by net before changing the placement.

Method
------

Both sides use the databases of run flow-tier and the slow corner alone:

* estimate: ``route_global.odb``, ``estimate_parasitics -global_routing``,
  once with the platform's layer values and once with the fitted values
  below;
* extraction: ``route.odb`` with ``route.slow.spef`` from
  ``flow/extract.tcl`` (the platform's rules with capacitance times 1.12, as
  sign-off scales it).

The nets are those on the worst 200 paths of each path group on the
extracted side, 1,287 nets in all. ``report_net`` gave pin and wire
capacitance on each side. A least-squares fit of each net's extracted
capacitance and resistance against its routed length on each layer, over the
31,595 nets longer than 20 um of the routed DEF, gave the values per layer.

Where they part
---------------

The platform's values put Metal5 at 0.086 fF/um. The extraction gives it
0.214 fF/um at the slow corner, and Metal5 carries 1.27 m of the 5.06 m of
routed wire, most of it on the long nets that bind. The other layers are
within 20%, and the 1.12 scaling of sign-off comes on top. Global route
reads 27% more wire than detailed route (6.42 m against 5.06 m), but on the
long nets the two lengths are close.

.. list-table:: fitted values at the slow corner
   :header-rows: 1

   * - layer
     - platform (fF/um)
     - fitted (fF/um)
     - platform (ohm/um)
     - fitted (ohm/um)
   * - Metal2
     - 0.169
     - 0.153
     - 2.54
     - 2.62
   * - Metal3
     - 0.183
     - 0.194
     - 1.54
     - 2.04
   * - Metal4
     - 0.166
     - 0.179
     - 0.63
     - 0.75
   * - Metal5
     - 0.086
     - 0.214
     - 0.68
     - 1.07

The fitted resistance includes the vias along each net. The fast corner
takes the same values with capacitance times 0.88/1.12, and the wire values
used before global route take the mean of the fit (1.99 ohm/um,
0.194 fF/um). ``estimate_rc`` in ``flow/settings.tcl`` sets them in every
stage.

Result
------

.. list-table:: worst slack and the 200 nets of highest extracted capacitance
   :header-rows: 1

   * - side
     - WNS (ns)
     - TNS (ns)
     - 200 nets (pF)
   * - estimate, platform values
     - -1.40
     - -28.2
     - 22.90
   * - estimate, fitted values
     - -3.66
     - -163.3
     - 33.46
   * - extraction
     - -3.76
     - -183.5
     - 33.98

The fitted estimate lies 0.10 ns from the extraction in WNS and 1.5% below
it in the capacitance of those 200 nets, inside the bars of 0.3 ns and 10%.
Over all 1,287 nets the totals agree to 0.1%.

.. list-table:: the largest nets (total capacitance, fF)
   :header-rows: 1

   * - net
     - extent (um)
     - pins
     - platform
     - fitted
     - extracted
   * - ``u_regfile/net23686``
     - 800
     - 9
     - 186.2
     - 272.1
     - 321.8
   * - ``u_bank_xbar/net19775``
     - 894
     - 5
     - 165.5
     - 296.6
     - 321.7
   * - ``rf_class_data[1]``
     - 848
     - 5
     - 191.7
     - 271.2
     - 314.9
   * - ``bank_wdata[107]``
     - 856
     - 2
     - 132.3
     - 246.3
     - 262.1
   * - ``u_regfile/net23687``
     - 654
     - 9
     - 142.0
     - 201.6
     - 241.4
   * - ``net25159`` (core reset)
     - 2150
     - 7
     - 395.3
     - 557.9
     - 425.6

The fit is pessimistic on the longest nets that global route detours, such
as the reset net above, and slightly optimistic on register file nets of
many pins. The clock uses the Metal4 value of the fit during tree building.

Not checked
-----------

The fit was made on one routed database. It was not repeated on the
database of the changed floorplan, and the typical corner, which the flow
does not load, was not compared.
