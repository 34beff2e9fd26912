# The router's own settings for the top's repair, route and ECO stages (sourced through
# ROUTER_SETTINGS from layout.mk)
#
# The router cures crosstalk with repeaters of its own, which no limit of the project asks for and
# sign-off does not judge. At the top they took 3,565 of 12,681 cells (run cures-1), repeaters 24 to
# 37 um apart on the nets into and over the partitions. Without them the top placed 9,936 cells,
# and slew and load stay within their limits through the repair of slew, load and wire length.
set_signoff_parts -noise_cures 0
