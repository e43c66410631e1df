run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
001_first_synthesis,synthesis,-231,,,,,6771,48969,uncommitted RTL of 16:40 on e1c260f
002_first_placement,placement,-137.3,-257817,1.8,,,8875,68555,uncommitted RTL of 16:40 on e1c260f
003_ring_belt_region,placement,-241.4,-332767,2.3,,,9169,71730,uncommitted RTL of 16:45 on e1c260f
004_spare_supplies,placement,-144.7,-143874,3.3,,,8988,69369,uncommitted RTL of 16:45 on e1c260f
005_hop_register_region,placement,-169.0,-171147,1.2,,,8972,69119,uncommitted RTL of 17:06 on e1c260f
006_placement,placement,-144.2,-75142,1.4,,,9002,69270,uncommitted RTL of 17:06 on e1c260f
008_placement,placement,-117.9,-69540,-1.4,,,8877,68358,uncommitted RTL of 17:27 on e1c260f
010_floorplan_aware_synthesis,placement,-86.7,-23618,-0.9,,,,,uncommitted RTL of 17:57 on e1c260f
011_placement,placement,-44.9,-11480,-1.1,,,9077,69445,uncommitted RTL of 17:57 on e1c260f
012_routing_room,placement,-112.3,-92683,-3.3,0,,8984,68253,uncommitted RTL of 18:26 on b7468e4
013_hop_register_block,placement,-68.0,-9599,-0.9,,,8983,68474,uncommitted RTL of 19:00 on 8f241ca
014_placement,placement,-66.0,-8776,-2.8,0,,9349,71018,uncommitted RTL of 19:24 on 8f241ca
015_inject_head_precompute,placement,-128.4,-26858,1.4,,,10236,,RTL of 8b98e2a
016_registered_head_copies,placement,-53.0,-9309,-3.1,,,,,RTL of d33ba72
017_ring_lane_module,placement,-29.5,-5388,-1.7,,,9423,71075,a543c0e
018_first_routed_pass,final,20.5,0,10.1,0,0,10141,77607,77fac65 RTL; flow 9be933d
019_second_routed_pass,final,19.6,0,9.3,0,0,10148,77518,77fac65 RTL; flow e3b25b3
020_strap_bound,final,2.4,0,7.1,0,0,10249,79175,7a4af64
021_port_reference,final,11.0,0,10.1,0,0,10181,78363,uncommitted flow on a79dac1
022_clear_owner_tree,final,0.9,0,10.1,0,0,10186,78856,e6cd5e7
023_registered_clear_owner,final,2.2,0,10.1,0,0,10236,78935,uncommitted RTL and flow on 87a19f3
024_permit_register,final,20.9,0,10.1,0,0,10295,79410,dc2a592
025_owner_register_place,final,0.9,0,10.3,0,0,10339,80407,9c07464
026_revb_signoff_trial,revb_eco,0.7,0,10.2,0,,10339,80407,d04e902
027_single_pick_repeater,revb_eco,0.7,0,10.2,0,,10339,80407,fad8907
028_release_signoff,signoff,20.9,0,9.9,0,0,10338,80407,9344f0e
028_release_signoff_b,signoff_b,21.0,0,9.9,0,0,10338,80407,9344f0e
029_release_runs,release,20.9,0,9.9,0,0,10338,80407,b907b36
029_release_runs_b,release_b,21.0,0,9.9,0,0,10338,80407,b907b36
030_forward_pace,bench,,,,,,,,5573563
031_release_101_signoff,signoff,20.9,0,9.9,0,0,10338,80407,5573563
031_release_101_signoff_b,signoff_b,21.0,0,9.9,0,0,10338,80407,5573563
032_release_101_runs,release,20.9,0,9.9,0,0,10338,80407,eb0ae16
032_release_101_runs_b,release_b,21.0,0,9.9,0,0,10338,80407,eb0ae16
033_grade_trial_first,placement,-71.0,-27600,,,,,,uncommitted on bf8e8c0
033_grade_trial_425_450,placement,-34.6,-4700,,,,,,uncommitted on 67d7aef
033_grade_trial_405_470,placement,-20.2,-2085,1.5,,,,,67d7aef
034_grade_signoff,signoff_1250,4.2,0,9.7,0,0,10417,80699,38ba1a5
035_release_11_signoff,signoff,20.9,0,9.9,0,0,10338,80407,bc9e81f
035_release_11_signoff_b,signoff_b,21.0,0,9.9,0,0,10338,80407,bc9e81f
035_release_11_signoff_1250,signoff_1250,4.2,0,9.7,0,0,10417,80699,bc9e81f
036_release_11_runs,release,20.9,0,9.9,0,0,10338,80407,bc9e81f
036_release_11_runs_b,release_b,21.0,0,9.9,0,0,10338,80407,bc9e81f
036_release_11_runs_1250,release_1250,4.2,0,9.7,0,0,10417,80699,bc9e81f
037_random_start_assertions,bench,,,,,,,,6ea4e26
038_strap_rule_signoff,signoff,20.9,0,9.9,0,0,10338,80407,5a1e7c8
038_strap_rule_signoff_b,signoff_b,21.0,0,9.9,0,0,10338,80407,5a1e7c8
038_strap_rule_signoff_1250,signoff_1250,4.2,0,9.7,0,0,10417,80699,5a1e7c8
