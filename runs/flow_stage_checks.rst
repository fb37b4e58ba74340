Flow stage checks on bad inputs
===============================

Every layout stage stops on four faults: a constraint that matches nothing,
an unconstrained endpoint, an illegal macro and an unconnected supply pin.
Each check was run once on the floorplan database with one fault put in by
hand, in a scratch session that is not part of the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault put in
     - What the stage printed before it stopped
   * - ``set_input_delay`` on ``axi_wdata_typo*``
     - ``constraints: ... names objects that do not exist or does nothing (1 messages)``
   * - An SDC with the core clock and nothing else
     - ``constraints: unconstrained endpoints, unclocked registers or loops remain``
   * - The log macro moved to (300, 200) um, inside the notch
     - ``u_fail_log.u_store.u_macro lies outside the die`` and
       ``macros: 1 illegal placements``
   * - The VDD pin of one cell disconnected
     - ``supplies: 1 supply pins are not on a supply net``

Each session ended with exit status 1. The supply check was also seen to
fail on a real fault, the rails cut off along the notch (see the floorplan
record on the notch rails).
