Engine hold on the extracted routes
===================================

Global routing and its repair left hold met at FF by 7.6 ps on the global
route estimates. After detailed routing and extraction the head table's read
address missed hold by 14 to 15 ps.

.. code-block:: text

   Startpoint: u_match.u_inserter.stage1_bucket[7]$_DFF_P_
   Endpoint: u_match.u_inserter.u_head_table.u_table.u_macro/raddr_in[5]
     85.8   85.8   clock network delay (propagated)
     50.0  141.0   library hold time
          -125.7   data arrival time
           -15.2   slack (VIOLATED)

The memories need 50 ps of hold, and the routed clock leaves of the memories
came out about 14 ps later than the estimate had them. The detailed route stage
now extracts the routed design, repairs hold with the same 5 ps margin, routes
the changed nets incrementally and routes any faults again.

.. list-table:: Engine after detailed routing, extracted, SS setup and FF hold
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations
   * - without repair on the routes
     - +245.8
     - -14.1
     - 0
   * - with repair on the routes
     - +216.6
     - +6.8
     - 0

The extraction here uses the platform's rules in the flow's own session.
Sign-off extracts again with its own, and its figures were not run yet.
