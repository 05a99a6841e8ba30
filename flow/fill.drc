# metal fill of the routed block on Metal1 to Metal5 and TopMetal1 (doc/plan.rst, "Metal fill")

deep
threads($threads.to_i)
source($input)

# the kit's fill rules, from its DRC rule tables (UTF-8, whatever the locale); the value is the last column of the
# rule's row
rule_tables = ["main_rules.md", "extra_rules.md"].map do |table|
  File.join(ENV["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/docs", table)
end
kit_rules = {}
rule_tables.each do |table|
  File.foreach(table, encoding: "UTF-8") do |line|
    cells = line.split("|").map(&:strip).reject(&:empty?)
    kit_rules[cells.first] = cells.last.to_f if cells.size >= 3 && cells.first =~ /^(M[1-5]|TM1)Fil\.[a-z0-9]+$/
  end
end
def rule(kit_rules, name)
  kit_rules.fetch(name) { raise "fill: the kit's rule tables have no #{name}" }
end

# outline and keep-out from the floorplan's record
outline = File.read($outline)
die_box = outline[/^set die \{([^}]*)\}/, 1].split.map(&:to_f)
keepout_box = outline[/^set keepout \{([^}]*)\}/, 1].split.map(&:to_f)
die = polygon_layer
die.insert(RBA::DBox.new(*die_box))
keepout = polygon_layer
keepout.insert(RBA::DBox.new(*keepout_box))
macros = polygon_layer
source.layout.top_cell.each_inst { |inst| macros.insert(inst.dbbox) if inst.cell.name.start_with?("RM_IHPSG13") }

# clock wires, and the wires of nets near a slew or capacitance limit (flow/fill_guard.tcl)
def read_shapes(path)
  shapes = Hash.new { |hash, key| hash[key] = polygon_layer }
  File.foreach(path) do |line|
    layer, *box = line.split
    shapes[layer].insert(RBA::DBox.new(*box.map(&:to_f)))
  end
  shapes
end
clock = read_shapes($clock_shapes)
guarded = read_shapes($guard_shapes)

# squares of a fill width, spaced by the fill-to-fill rule, over the whole die, in database units so that every
# gap is exactly the rule
def square_grid(die_box, size, space, dbu)
  grid = polygon_layer
  side = (size / dbu).round
  pitch = side + (space / dbu).round
  left, bottom, right, top = die_box.map { |value| (value / dbu).round }
  (left...right).step(pitch) do |x|
    (bottom...top).step(pitch) { |y| grid.data.insert(RBA::Box.new(x, y, x + side, y + side)) }
  end
  grid
end

edge_space = 3.0
clock_space = 2.0
clock_cover = 0.6
guard_space = 2.0
guard_cover = 1.0
metal_layers = [["Metal1", 8], ["Metal2", 10], ["Metal3", 30], ["Metal4", 50], ["Metal5", 67]]
layers = metal_layers.each_with_index.map do |(name, number), index|
  prefix = "M#{index + 1}Fil"
  [name, number, rule(kit_rules, "#{prefix}.a1"), rule(kit_rules, "#{prefix}.a2"), rule(kit_rules, "#{prefix}.b"),
   rule(kit_rules, "#{prefix}.c")]
end
layers << ["TopMetal1", 126, rule(kit_rules, "TM1Fil.a"), rule(kit_rules, "TM1Fil.a1"), rule(kit_rules, "TM1Fil.b"),
           rule(kit_rules, "TM1Fil.c")]

dbu = source.layout.dbu

output = File.open($fill_shapes, "w")
shapes = 0
allowed_base = die.sized(-edge_space) - keepout.sized(edge_space)
layers.each_with_index do |(name, number, width_min, width_max, fill_space, metal_space), index|
  started = Time.now
  puts format("fill: %s width %.2f to %.2f um, %.2f um apart, %.2f um from metal", name, width_min, width_max,
              fill_space, metal_space)
  metal = input(number, 0) + input(number, 2)

  # free area: away from the layer's metal, the wires of clock and guarded nets on it and on the layers beside
  # it, and the macros below Metal5
  blocked = metal.sized(metal_space) + clock[name].sized(clock_space) + guarded[name].sized(guard_space)
  [index - 1, index + 1].each do |other|
    blocked += clock[metal_layers[other][0]].sized(clock_cover) if other >= 0 && other < metal_layers.size
  end
  [index - 1, index + 1].each do |other|
    blocked += guarded[metal_layers[other][0]].sized(guard_cover) if other >= 0 && other < metal_layers.size
  end
  allowed = allowed_base
  allowed -= macros.sized(metal_space) if number < 67
  free = allowed - blocked
  space_dbu = (fill_space / dbu).round
  half_width = (width_min / dbu / 2).round

  # the free area is cut on a grid of squares of the largest fill width, the fill-to-fill space apart, and each
  # part is opened at the minimum width; a second, finer grid does the same in what is left at the fill-to-fill
  # space from the first. Parts that meet only at a corner can still come too close or too narrow there, and
  # those parts are dropped
  pieces = RBA::Region.new
  dropped = 0
  [width_max, [width_max / 2.0, width_min].max].uniq.each do |size|
    cut = (free & square_grid(die_box, size, fill_space, dbu)).data.dup
    cut.flatten
    parts = cut.sized(-half_width).sized(half_width)
    conflicts = parts.width_check((width_min / dbu).round).polygons(1) + parts.space_check(space_dbu).polygons(1)
    bad = parts.interacting(conflicts)
    dropped += bad.count
    parts -= bad
    pieces += parts
    taken = polygon_layer
    taken.data.insert(parts.sized(space_dbu))
    free -= taken
  end

  # the script's own check of what it drew (the kit's decks judge the GDS): no part narrower than the minimum
  # width or closer than the fill-to-fill space to another, and every part written as rectangles that tile it
  narrow = pieces.width_check((width_min / dbu).round)
  close = pieces.space_check(space_dbu)
  raise "fill: #{name}: #{narrow.count} narrow and #{close.count} close places" unless narrow.is_empty? && close.is_empty?
  merged = pieces.merged
  rectangles = 0
  merged.each do |polygon|
    polygon.decompose_trapezoids(RBA::Polygon::TD_htrapezoids).each do |part|
      raise "fill: #{name}: a part is not Manhattan at #{polygon.bbox.to_dtype(dbu)}" unless part.is_box?
      box = part.bbox.to_dtype(dbu)
      output.puts format("%s %.3f %.3f %.3f %.3f", name, box.left, box.bottom, box.right, box.top)
      rectangles += 1
    end
  end
  shapes += rectangles
  puts format("fill: %s %d parts as %d rectangles, %d parts dropped", name, merged.count, rectangles, dropped)
  filled_area = merged.area * dbu * dbu
  drawn = input(number, 0).area / die.area * 100
  filled = filled_area / die.area * 100
  puts format("fill: %s metal %.2f%% fill %.2f%% total %.2f%% (%d s)", name, drawn, filled, drawn + filled,
              Time.now - started)
end
output.close
puts "fill: wrote #{shapes} shapes to #{$fill_shapes}"
