set platform $::env(FLOW_HOME)/platforms/asap7/lef
set here [file dirname [info script]]
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $here/partitions.lef
read_def $here/ocu_hub.def
write_db $::env(BAD_DATABASE)
