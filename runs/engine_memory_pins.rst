Engine router faults at the register files
==========================================

The first detailed route of the engine stopped with 442 violations, all of them
at the east pin column of the head table (``fakeregfile_128x64``, mirrored).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 442.
   violation type: Corner Spacing
       srcs: net:_05054_ net:VDD
       bbox = (8.8520, 85.1520) - (8.8690, 85.1520) on Layer M4

Of the 442, 242 were metal spacing, 97 end-of-line spacing and 48 corner
spacing on M4, most of them between a signal net and a supply bar.

The register file's M4 supply bars end 0.048 um from its edge, and its pins are
0.024 um wide at the edge, so a bar end lies 0.024 um from the pin column. In
the head table an M5 track ran over the pin column, and the router dropped its
vias onto the pins, whose M4 enclosure reached within spacing of the bar ends.
The 64x64 history banks, whose bars end 0.096 um from the edge, were clean at
the same place.

The floorplan now sets every memory a few nanometres off its place, so that the
M5 tracks pass midway between two pins. That left three faults on one net at a
token buffer pin that is level with a supply bar. Routing that net alone again
did not clear it, with any seed. Routing it together with every net whose wire
comes within a micron of the fault cleared it in one round, so the detailed
route stage does this for up to five rounds after each route.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
   * - memories at their drawn places
     - 442
   * - pin columns midway between M5 tracks
     - 3
   * - the same, nets at the fault and their neighbours routed again
     - 0

Two other ideas were tried and dropped. An M4 obstruction over the strip
between the pin column and the memory's own obstruction left 5,583 violations,
because the router lost its way into the pins. Placing the track on the inner
edge of the pin column left 610.
