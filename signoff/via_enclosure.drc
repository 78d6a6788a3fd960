# Via enclosure at every side of every cut, over the whole layout.
#
# Rules from the ASAP7 design rule manual, sections "V1-V3 Design Rules", "V4-V5 Design Rules",
# "V6-V7 Design Rules" and "V8-V9 Design Rules". Each cut lies inside the metal below it and the metal
# above it (the AUX rules). A rule of one value e holds where the metal reaches at least e past two
# opposite sides of the cut; a rule of two values "a & b" holds where it reaches at least a past one
# side and b past the opposite one; "(5 & 5) | (5 & 0)" is read as 5 & 0. The metal is the merged
# shape of its layer, so a strap or a wire that runs on past the cut counts. A rule that the manual
# gives for V1, V4, V6 or V8 alone holds for V2 and V3, V5, V7 and V9 in the same way, as its
# sections say.
#
# Run by the sign-off command as an own deck, and alone by
#   klayout -b -r signoff/via_enclosure.drc -rd input=GDS -rd top_cell=TOP -rd report=LYRDB [-rd threads=N]

# The markers are flattened, so that each stands at its place in the die.
source($input, $top_cell)
report("via enclosure", $report)
deep
verbose(true) if $verbose
threads(($threads || 4).to_i)

metal = {}
[[1, 19], [2, 20], [3, 30], [4, 40], [5, 50], [6, 60], [7, 70], [8, 80], [9, 90]].each do |n, l|
  metal[n] = input(l, 0)
end
cut = { 1 => input(21, 0), 2 => input(25, 0), 3 => input(35, 0), 4 => input(45, 0),
        5 => input(55, 0), 6 => input(65, 0), 7 => input(75, 0), 8 => input(85, 0) }

# [cut, metal, rule name, a, b] in nm
RULES = [
  [1, 1, "V1.M1.EN.1", 5, 2], [1, 2, "V1.M2.EN.2", 5, 0],
  [2, 2, "V2.M2.EN.1", 5, 5], [2, 3, "V2.M3.EN.2", 5, 0],
  [3, 3, "V3.M3.EN.1", 5, 5], [3, 4, "V3.M4.EN.2", 11, 11],
  [4, 4, "V4.M4.EN.1", 11, 11], [4, 5, "V4.M5.EN.2", 11, 11],
  [5, 5, "V5.M5.EN.1", 11, 11], [5, 6, "V5.M6.EN.2", 11, 11],
  [6, 6, "V6.M6.EN.1", 11, 11], [6, 7, "V6.M7.EN.2", 11, 11],
  [7, 7, "V7.M7.EN.1", 11, 11], [7, 8, "V7.M8.EN.2", 11, 11],
  [8, 8, "V8.M8.EN.1", 20, 20], [8, 9, "V8.M9.EN.2", 20, 20]
]

# The cut grown by lo on its low side and hi on its high side along one axis; each cut alone.
def grown(cuts, lo, hi, axis)
  half = (lo + hi) / 2.0 * 0.001
  shift = (hi - lo) / 2.0 * 0.001
  if axis == :x
    cuts.sized(half, 0.0).moved(shift, 0.0)
  else
    cuts.sized(0.0, half).moved(0.0, shift)
  end
end

# M1 is mostly the cells' own layout: only its shapes that a V1 cut touches count.
metal[1] = metal[1].interacting(cut[1])

(1..8).each do |n|
  c = cut[n].raw
  c.not_inside(metal[n]).flatten.output("V#{n}.AUX.1 (M#{n})", "V#{n} outside M#{n}")
  c.not_inside(metal[n + 1]).flatten.output("V#{n}.AUX.1 (M#{n + 1})", "V#{n} outside M#{n + 1}")
end

RULES.each do |n, m, name, a, b|
  c = cut[n].raw
  held = nil
  [:x, :y].each do |axis|
    [[a, b], [b, a]].uniq.each do |lo, hi|
      ok = c.overlapping(grown(c, lo, hi, axis).inside(metal[m]))
      held = held ? (held + ok) : ok
    end
  end
  c.not_overlapping(held).flatten.output(name, "V#{n} enclosed by M#{m} by less than #{a} & #{b} nm on two opposite sides")
end
