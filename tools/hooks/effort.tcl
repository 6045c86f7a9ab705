# Sets the router's effort for the session of a layout stage. The setting is
# not kept in the database, so every stage from placement to the routed
# repair sources this file. At high effort setup repair works further and
# places again on new logic; the stages take 2 to 3 times as long as at the
# default.
set_effort high
