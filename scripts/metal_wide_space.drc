# Wide-line spacing of Metal2 to Metal5 on the final GDS, rules Mn.e and Mn.f of the kit's rule
# table (section 5.17 Metaln), with the values of the kit's sg13g2_tech_default.json:
#   Mn.e: 0.24 um beside a line wider than 0.39 um over a parallel run of more than 1.0 um;
#   Mn.f: 0.60 um beside a line wider than 10.0 um over a parallel run of more than 10.0 um.
# The wide part of a merged shape is what survives an undersize and oversize by half the width,
# and the space is measured to it with the parallel run as a projection limit, as the kit's
# rule deck beol/5_17_metaln.drc states them. The whole layout is read in deep mode, without tiles.
# klayout -b -r scripts/metal_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB
#   -rd rules=JSON [-rd threads=N]
require 'json'

raise 'metal_wide_space: no input given' unless $input
raise 'metal_wide_space: no rules file given' unless $rules
source($input, $topcell)
report('Metal2 to Metal5 wide-line spacing (Mn.e, Mn.f)', $report)
deep
threads(($threads || 4).to_i)

rules = JSON.parse(File.read($rules))['drc_rules']
raise "metal_wide_space: #{$rules} has no Mn.e or Mn.f values" unless %w[Mn_e Mn_e_w Mn_e_cr Mn_f Mn_f_w Mn_f_cr].all? { |k| rules.key?(k) }

layers = { 'M2' => [10, 0], 'M3' => [30, 0], 'M4' => [50, 0], 'M5' => [67, 0] }
layers.each do |name, (layer, datatype)|
  metal = polygons(layer, datatype)
  %w[e f].each do |rule|
    space = rules["Mn_#{rule}"].to_f
    half_width = rules["Mn_#{rule}_w"].to_f / 2
    run = rules["Mn_#{rule}_cr"].to_f
    wide = metal.sized(-half_width.um).sized(half_width.um)
    metal.sep(wide, space.um, projection_limits(run.um + 0.001.um, nil)).output(
      "#{name}.#{rule}", "#{name}.#{rule}: #{space} um beside a line wider than #{2 * half_width} um over a parallel run of more than #{run} um")
  end
end
