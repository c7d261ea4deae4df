# Layout pictures

# Render the current block to a PNG with KLayout, from a scratch DEF
proc save_picture {png lefs} {
  set def [file rootname $png].def
  write_def $def
  set script {
import sys
import klayout.db as db
import klayout.lay as lay
def_file, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1000)
}
  exec $::env(PYTHON_EXE) -c $script $def $png {*}$lefs
  file delete $def
  puts "picture: $png"
}

# LEF files of the session: the technology, the cells and the macros
proc session_lefs {} {
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $::flavours {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return [concat $lefs $::macro_lefs]
}
