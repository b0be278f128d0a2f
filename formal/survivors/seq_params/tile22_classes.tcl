# every (o, c) instance of the stuck term against the instance of the same c that the check runs;
# SEQ is the patched cfp_seq.sv, and the candidates of one c must be equivalent
set seq $::env(SEQ)
set contexts 12

for {set younger 0} {$younger < $contexts} {incr younger} {
  set representative [expr {$younger == 0 ? 1 : 0}]
  for {set older 0} {$older < $contexts} {incr older} {
    if {$older == $younger || $older == $representative} {
      continue
    }
    yosys design -reset
    yosys read_slang $seq --top cfp_seq -G MUTANT_OLDER=$representative -G MUTANT_YOUNGER=$younger
    yosys rename cfp_seq representative
    yosys design -stash representative
    yosys read_slang $seq --top cfp_seq -G MUTANT_OLDER=$older -G MUTANT_YOUNGER=$younger
    yosys rename cfp_seq candidate
    yosys design -copy-from representative -as representative representative
    yosys proc
    yosys memory -nomap
    yosys memory_map
    yosys opt -full
    yosys equiv_make representative candidate equivalence
    yosys equiv_struct
    yosys equiv_induct
    yosys equiv_status -assert
    puts "candidate o = $older, c = $younger: equivalent to o = $representative"
  }
}
