# the released abstract and timing models read back from views/, header lines and all

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef views/tsu.lef
if {[[ord::get_db] findMaster tsu] eq "NULL"} {
  error "release: views/tsu.lef holds no macro tsu"
}
foreach library {tsu_func_ss tsu_func_ff} {
  read_liberty views/$library.lib
  if {[get_lib_cells -quiet $library/tsu] eq ""} {
    error "release: views/$library.lib holds no cell tsu in a library $library"
  }
}
puts "release: views/tsu.lef, views/tsu_func_ss.lib and views/tsu_func_ff.lib read back"
