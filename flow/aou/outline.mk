# frozen outline of the top
# derived from the first routed pass of the top (runs/top_backend.rst, T6):
# 5,815 um2 of cells and memories filled 57.1% of the central column. At 54%
# they need 10,769 um2, over the die height (two slices of 75.6 um and the
# 10.224 um channel, on rows that start 0.54 um up) a column 66.70 um wide,
# rounded up to 66.96 um. With the slices of flow/aou_slice/outline.mk
# (114.048 um) and two channels of 10.152 um the die is 315.36 um wide,
# 1.95 to 1.
# the rows start two rows up, because a rail on the die's edge gets no via
# to the straps above it (PSM-0069 on VSS in the bottom row). the south
# slices then stand at 0.576 um, the first multiple of 0.192 um inside the
# core, and the north slices at 86.4 um, level with the die's top edge.
export DIE_AREA = 0 0 315.36 162.0
export CORE_AREA = 0 0.54 315.36 162.0
