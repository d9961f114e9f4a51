# ASAP7 views from the run-time copy of the kit

namespace eval kit {
  variable dir $::env(KIT_DIR)
  # Threshold flavours in use: LVT, SLVT and RVT (the clock gate cell is RVT)
  variable vt_tags {L SL R}
}

proc kit::lef {} {
  variable dir
  variable vt_tags
  read_lef $dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $dir/lef/fakeregfile_64x64.lef
}

# Liberty for each corner (ss, ff or tt). The macro has one typical file, so every corner reads
# it and the constraints derate it.
proc kit::liberty {corners} {
  variable dir
  variable vt_tags
  set process_names {ss SS ff FF tt TT}
  set vt_names {L LVT SL SLVT R RVT}
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $process_names $corner]
    foreach tag $vt_tags {
      set vt [dict get $vt_names $tag]
      foreach group {INVBUF AO OA SIMPLE SEQ} date {220122 211120 211120 211120 220123} {
        read_liberty -corner $corner [glob $dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
      }
    }
    read_liberty -corner $corner $dir/lib/NLDM/fakeregfile_64x64.lib
  }
}

proc kit::parasitics {} {
  variable dir
  source $dir/setRC.tcl
}
