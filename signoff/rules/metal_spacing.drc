# ==============================================================================
# metal_spacing.drc  M1 to M3 gaps at every edge length
# ==============================================================================

source($input, $top_cell)
report("M1 to M3 spacing", $report)
deep

# The kit's spacing between two facing M1, M2 or M3 edges depends on their
# lengths: 18 nm when both are longer than 36 nm, 25 nm when one is longer
# than 36 nm and the other is not, 27 nm when both are 24 to 36 nm long and
# 31 nm when both are 24 nm or shorter. The flow's deck measures a gap only
# when its marker touches edges of one of those classes alone, so an end of
# line or a jog facing a longer edge is not judged at all.
#
# S.18  any facing gap under 18 nm, at any edge lengths
# S.25  edges of two different length classes closer than 25 nm; for an edge
#       of 24 nm or less facing one of 24 to 36 nm the kit states no figure of
#       its own, and the kit's deck judges both at 25 nm
# S.27  two edges of 24 to 36 nm closer than 27 nm
# S.31  two edges of 24 nm or less closer than 31 nm
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  layer = input(number, 0)
  edges = layer.edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  middle = edges.with_length(24.nm + 1.dbu, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm + 1.dbu)

  layer.space(18.nm, projection)
    .output("#{name}.S.18", "#{name}: facing edges closer than 18 nm, at any edge length")
  (middle + short).separation(long, 25.nm, projection)
    .join(short.separation(middle, 25.nm, projection))
    .output("#{name}.S.25", "#{name}: facing edges of two length classes closer than 25 nm")
  middle.space(27.nm, projection)
    .output("#{name}.S.27", "#{name}: facing edges both 24 to 36 nm long closer than 27 nm")
  short.space(31.nm, projection)
    .output("#{name}.S.31", "#{name}: facing edges both 24 nm long or less closer than 31 nm")
end
