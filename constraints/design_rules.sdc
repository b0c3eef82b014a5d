# Design rules, common to every mode

# Fanout limit. The kit's standard-cell Liberty sets default_max_fanout 8
# and gives no output pin a limit of its own, so 8 binds every net, clock
# nets included, and sign-off's electrical check holds every net of an
# IHP block to it. A larger limit here would change nothing while the
# library's default holds; the line states it for readers of these
# constraints that do not load the library's defaults.
set_max_fanout 8 [current_design]
