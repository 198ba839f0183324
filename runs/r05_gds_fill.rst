GDS merge without the metal fill
================================

The first ``layout`` and ``decks`` run on the routed layout at eight levels
passed grid, antenna, placement, macros, power (128.85 mW), ir and routing,
but ``drc`` and ``lvs`` both failed their ``gds/wires`` item: the GDS that
the flow merged left out the database's metal fill (layers 36/28, 41/28,
34/28, 51/28 and 59/28), so the GDS was not the database.

``flow/gds_finish.py`` now adds the DEF's fill shapes to the merged GDS,
together with the pin shapes on the drawing datatype, and the decks are run
again in the whole sign-off (``r06_signoff.rst``).
