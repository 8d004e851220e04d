# -*- mode: ruby -*-
# GAPS AT SHORT EDGES AND CORNERS, M1 TO M3
# The kit's spacing rules of M1, M2 and M3 (S.1 to S.6) set the gap between
# two facing edges by the lengths of both. The flow's deck checks each rule
# on whole polygons and drops a marker whenever either polygon has an edge of
# the other length class, and a routed wire has both (its sides are long and
# its ends are short), so on wires it measures none of them. This deck pairs
# the edges themselves:
#   S.1  both edges over 36 nm                          18 nm
#   S.2  one edge over 36 nm, the other 36 nm or less   25 nm
#   S.3  both edges 36 nm or less, one over 24 nm       27 nm
#   S.4  both edges 24 nm or less (line end to end)     31 nm
#   S.6  corner to corner, no common projection         20 nm (euclidean)
# The rules name S.3 for two edges of 24 to 36 nm and S.4 and S.5 for two of
# 24 nm or less; a pair of one of each is held to S.3's 27 nm here. Gaps are
# measured between polygons and inside one (notches) alike.
#
# Sign-off runs it as an own deck ($input, $top_cell and $report), and the
# project's check runs it on the whole die:
#   klayout -b -r scripts/gaps.drc -rd input=X.gds -rd top_cell=T -rd report=R.lyrdb
source($input, $top_cell)
report("Gaps at short edges and corners, M1 to M3", $report)
deep
threads(($threads || 4).to_i)
verbose(false)

# The layers of the platform's layer map.
{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, number|
  metal = input(number, 0)
  edges = metal.edges
  # Short is 24 nm or less, middle over 24 nm up to 36 nm, long over 36 nm
  # (the layout's grid is 0.25 nm).
  short = edges.with_length(nil, 24.1.nm)
  middle = edges.with_length(24.1.nm, 36.1.nm)
  long = edges.with_length(36.1.nm, nil)
  long.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: both edges over 36 nm, gap under 18 nm")
  long.separation(short + middle, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2: one edge over 36 nm and one of 36 nm or less, gap under 25 nm")
  (middle.space(27.nm, projection) + middle.separation(short, 27.nm, projection)).output("#{name}.S.3",
    "#{name}.S.3: both edges 36 nm or less and one over 24 nm, gap under 27 nm")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: both edges 24 nm or less, gap under 31 nm")
  metal.space(20.nm, euclidian, projection_limits(nil, 1.dbu)).output("#{name}.S.6",
    "#{name}.S.6: corner to corner, gap under 20 nm")
end
