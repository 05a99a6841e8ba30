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

# squares of the largest fill width, spaced by the fill-to-fill rule, over the whole die
def square_grid(die_box, size, space)
  grid = polygon_layer
  x = die_box[0]
  while x < die_box[2]
    y = die_box[1]
    while y < die_box[3]
      grid.insert(RBA::DBox.new(x, y, x + size, y + size))
      y += size + space
    end
    x += size + space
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
  free = (allowed - blocked).sized(-width_min / 2).sized(width_min / 2)

  # the cut on the square grid leaves slivers at the squares' edges, which the second opening removes
  fill = (free & square_grid(die_box, width_max, fill_space)).sized(-width_min / 2).sized(width_min / 2)
  fill = fill.with_area(width_min * width_min, nil)

  fill.data.decompose_trapezoids_to_region(RBA::Polygon::TD_htrapezoids).each do |polygon|
    box = polygon.bbox.to_dtype(source.layout.dbu)
    output.puts format("%s %.3f %.3f %.3f %.3f", name, box.left, box.bottom, box.right, box.top)
    shapes += 1
  end
  drawn = input(number, 0).area / die.area * 100
  filled = fill.area / die.area * 100
  puts format("fill: %s metal %.2f%% fill %.2f%% total %.2f%% (%d s)", name, drawn, filled, drawn + filled,
              Time.now - started)
end
output.close
puts "fill: wrote #{shapes} shapes to #{$fill_shapes}"
