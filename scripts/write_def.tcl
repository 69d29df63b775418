# DEF of a saved database

if { ![info exists ::env(DEF_DB)] || ![file exists $::env(DEF_DB)] || ![info exists ::env(DEF_FILE)] } {
  puts "write_def: give DEF_DB, an existing database, and DEF_FILE"
  exit 2
}
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
puts "write_def: wrote $::env(DEF_FILE)"
