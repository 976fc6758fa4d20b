# Metal-only fix of design review case 25 on the base layers of the spares revision
#
# The running total pushed_total[10:0] of u_fetch.u_rd_sort also counts the lengths that the error
# generator flags. Its next-state logic changes in three places, each rebuilt from spares:
#   load enable   b_go                 becomes  b_go | generator_busy
#   clear         new_command          becomes  new_command & !generator_busy
#   addend        pushed[3:0]          becomes  generator_busy ? generate_count[3:0] : pushed[3:0]
# Net and instance names are those of the routed spares layout. The nets that carry b_go,
# new_command, pushed, generate_count and generator_busy were found in the cone of pushed_total
# (run record of release 1.3).
#
# net NAME                     a net that the ECO adds
# use INSTANCE TEXT            a spare put to use, and the function it takes
# move INSTANCE/PIN FROM TO    a pin moved from net FROM to net TO, - for no net

# GENERATOR BUSY
# u_fetch._03801_ carries generator_busy; its complement is made here, beside the adder.
net eco_busy_n
use spare_x06y05_inv2 eco_busy_n = !generator_busy
move spare_x06y05_inv2/A spare_x06y05_tie_lo u_fetch._03801_
move spare_x06y05_inv2/Y - eco_busy_n

# LOAD ENABLE
# net2339 carries !b_go and u_fetch._05878_ carries b_go. The eleven register input multiplexers
# take the new enable in both polarities, from net2336 (b_go) and net2339.
net eco_load
use spare_x06y05_nand2a eco_load = b_go | generator_busy
move spare_x06y05_nand2a/A spare_x06y05_tie_hi net2339
move spare_x06y05_nand2a/B spare_x06y05_tie_hi eco_busy_n
move spare_x06y05_nand2a/Y - eco_load
move u_fetch.u_rd_sort._07096_/B2 net2336 eco_load
move u_fetch.u_rd_sort._06982_/B1 net2336 eco_load
move u_fetch.u_rd_sort._07094_/A1 net2336 eco_load
move u_fetch.u_rd_sort._06985_/A3 net2336 eco_load
move u_fetch.u_rd_sort._07087_/A3 net2336 eco_load
move u_fetch.u_rd_sort._07098_/A1 net2336 eco_load
move u_fetch.u_rd_sort._06988_/A3 net2336 eco_load
move u_fetch.u_rd_sort._06814_/B1 net2336 eco_load
move u_fetch.u_rd_sort._06981_/B1 net2336 eco_load
move u_fetch.u_rd_sort._06980_/B1 net2336 eco_load
move u_fetch.u_rd_sort._07090_/A1 net2336 eco_load
net eco_load_n
use spare_x06y05_nor2a eco_load_n = !(b_go | generator_busy)
move spare_x06y05_nor2a/A spare_x06y05_tie_lo u_fetch._05878_
move spare_x06y05_nor2a/B spare_x06y05_tie_lo u_fetch._03801_
move spare_x06y05_nor2a/Y - eco_load_n
move u_fetch.u_rd_sort._07096_/C2 net2339 eco_load_n
move u_fetch.u_rd_sort._06982_/A1 net2339 eco_load_n
move u_fetch.u_rd_sort._07094_/B2 net2339 eco_load_n
move u_fetch.u_rd_sort._06985_/B2 net2339 eco_load_n
move u_fetch.u_rd_sort._07087_/B2 net2339 eco_load_n
move u_fetch.u_rd_sort._07098_/B1 net2339 eco_load_n
move u_fetch.u_rd_sort._06988_/B2 net2339 eco_load_n
move u_fetch.u_rd_sort._06814_/A1 net2339 eco_load_n
move u_fetch.u_rd_sort._06981_/A1 net2339 eco_load_n
move u_fetch.u_rd_sort._06980_/A1 net2339 eco_load_n
move u_fetch.u_rd_sort._07090_/B2 net2339 eco_load_n

# CLEAR
# u_fetch._04082_ carries !new_command. The clear gates of the eleven bits take the new clear from
# net1501 (new_command) and its complement from net9823 (!new_command).
net eco_clear
use spare_x06y05_nor2b eco_clear = new_command & !generator_busy
move spare_x06y05_nor2b/A spare_x06y05_tie_lo u_fetch._04082_
move spare_x06y05_nor2b/B spare_x06y05_tie_lo u_fetch._03801_
move spare_x06y05_nor2b/Y - eco_clear
move u_fetch.u_rd_sort._05220_/A net1501 eco_clear
move u_fetch.u_rd_sort._07089_/A1 net1501 eco_clear
move u_fetch.u_rd_sort._07089_/A2 net1501 eco_clear
move u_fetch.u_rd_sort._05213_/A net1501 eco_clear
move u_fetch.u_rd_sort._06812_/A net1501 eco_clear
move u_fetch.u_rd_sort._05222_/A net1501 eco_clear
move u_fetch.u_rd_sort._06990_/A2 net1501 eco_clear
net eco_clear_n
use spare_x06y05_inv4 eco_clear_n = !eco_clear
move spare_x06y05_inv4/A spare_x06y05_tie_lo eco_clear
move spare_x06y05_inv4/Y - eco_clear_n
move u_fetch.u_rd_sort._06983_/A net9823 eco_clear_n
move u_fetch.u_rd_sort._05212_/B net9823 eco_clear_n
move u_fetch.u_rd_sort._06972_/A2 net9823 eco_clear_n
move u_fetch.u_rd_sort._05221_/B net9823 eco_clear_n
move u_fetch.u_rd_sort._06813_/A2 net9823 eco_clear_n
move u_fetch.u_rd_sort._06986_/A2 net9823 eco_clear_n
move u_fetch.u_rd_sort._07091_/A2 net9823 eco_clear_n

# ADDEND
# generate_count[3:0] is on u_fetch._07434_ to u_fetch._07437_. pushed[0] enters the adder on net8301
# and its complement on net6323, pushed[1] and pushed[3] enter inverted on u_fetch._07748_ and
# u_fetch._07743_ (net2655 carries pushed[3]), and pushed[2] enters on u_fetch._07747_. pushed[0] and
# pushed[1] are on the slowest paths into the adder, so their multiplexers take both inputs inverted
# and add no stage there.
net eco_generate0_n
use spare_x06y05_oai21 eco_generate0_n = !generate_count[0], its B input moved to tie-high and A2 left on tie-low
move spare_x06y05_oai21/A1 spare_x06y05_tie_lo u_fetch._07434_
move spare_x06y05_oai21/B spare_x06y05_tie_lo spare_x06y05_tie_hi
move spare_x06y05_oai21/Y - eco_generate0_n
net eco_addend0_n
use spare_x06y05_ao22a eco_addend0_n = generator_busy ? !generate_count[0] : !pushed[0]
move spare_x06y05_ao22a/A1 spare_x06y05_tie_hi u_fetch._03801_
move spare_x06y05_ao22a/A2 spare_x06y05_tie_hi eco_generate0_n
move spare_x06y05_ao22a/B1 spare_x06y05_tie_hi eco_busy_n
move spare_x06y05_ao22a/B2 spare_x06y05_tie_hi net6323
move spare_x06y05_ao22a/Y - eco_addend0_n
move u_fetch.u_rd_sort._06813_/A1 net6323 eco_addend0_n
move u_fetch.u_rd_sort._06812_/C net6323 eco_addend0_n
net eco_addend0
use spare_x06y05_nand2b eco_addend0 = !eco_addend0_n, its B input left on tie-high
move spare_x06y05_nand2b/A spare_x06y05_tie_hi eco_addend0_n
move spare_x06y05_nand2b/Y - eco_addend0
move u_fetch.u_rd_sort._06813_/B1 net8301 eco_addend0
net eco_generate1_n
use spare_x06y05_aoi21 eco_generate1_n = !generate_count[1], its A1 and A2 inputs left on tie-low
move spare_x06y05_aoi21/B spare_x06y05_tie_lo u_fetch._07435_
move spare_x06y05_aoi21/Y - eco_generate1_n
net eco_addend1_n
use spare_x06y05_ao22b eco_addend1_n = generator_busy ? !generate_count[1] : !pushed[1]
move spare_x06y05_ao22b/A1 spare_x06y05_tie_hi u_fetch._03801_
move spare_x06y05_ao22b/A2 spare_x06y05_tie_hi eco_generate1_n
move spare_x06y05_ao22b/B1 spare_x06y05_tie_hi eco_busy_n
move spare_x06y05_ao22b/B2 spare_x06y05_tie_hi u_fetch._07748_
move spare_x06y05_ao22b/Y - eco_addend1_n
move u_fetch.u_rd_sort._06968_/CI u_fetch._07748_ eco_addend1_n
net eco_addend2
use spare_x07y04_ao22a eco_addend2 = generator_busy ? generate_count[2] : pushed[2]
move spare_x07y04_ao22a/A1 spare_x07y04_tie_hi u_fetch._03801_
move spare_x07y04_ao22a/A2 spare_x07y04_tie_hi u_fetch._07436_
move spare_x07y04_ao22a/B1 spare_x07y04_tie_hi eco_busy_n
move spare_x07y04_ao22a/B2 spare_x07y04_tie_hi u_fetch._07747_
move spare_x07y04_ao22a/Y - eco_addend2
move u_fetch.u_rd_sort._06969_/CI u_fetch._07747_ eco_addend2
net eco_addend3
use spare_x07y05_ao22b eco_addend3 = generator_busy ? generate_count[3] : pushed[3]
move spare_x07y05_ao22b/A1 spare_x07y05_tie_hi u_fetch._03801_
move spare_x07y05_ao22b/A2 spare_x07y05_tie_hi u_fetch._07437_
move spare_x07y05_ao22b/B1 spare_x07y05_tie_hi eco_busy_n
move spare_x07y05_ao22b/B2 spare_x07y05_tie_hi net2655
move spare_x07y05_ao22b/Y - eco_addend3
net eco_addend3_n
use spare_x07y05_inv4 eco_addend3_n = !eco_addend3
move spare_x07y05_inv4/A spare_x07y05_tie_lo eco_addend3
move spare_x07y05_inv4/Y - eco_addend3_n
move u_fetch.u_rd_sort._06971_/CI u_fetch._07743_ eco_addend3_n
