/* ========================================================================== */
/* model_faults.lib   Timing model with planted faults for the comparison   */
/* ========================================================================== */

/* Faults: the setup of resid_in_tvalid 14 ps below the block's figure, and */
/* no arc for recon_out_tlast. */
library (model_faults) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,8");
  }
  cell ("argon_tq") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("resid_in_tvalid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("200,210",\
 "220,230");
        }
        fall_constraint(constraint_2x2) {
 values("190,200",\
 "210,220");
        }
      }
    }
    pin("recon_out_tvalid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("480,520",\
 "500,540");
        }
        cell_fall(delay_2x2) {
 values("470,510",\
 "490,530");
        }
      }
    }
    pin("recon_out_tlast") {
      direction : output;
    }
  }
}
