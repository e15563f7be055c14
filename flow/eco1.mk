# ============================================================================
# eco1.mk  Settings of ECO 1
# ============================================================================

# Spare groups stand this far apart in each band and strip of rows. In a
# band of height h, a point lies at most hypot(pitch / 2, h / 2) from a
# group: 193 um in the fit band, the tallest at 299 um, so every register
# is within about 200 um of one. The ECO adds a group beside any register
# still farther than the radius.
SPARE_PITCH  = 250
SPARE_RADIUS = 200
