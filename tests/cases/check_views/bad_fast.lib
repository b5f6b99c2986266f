/* Liberty view of a small block against port_timing_fast.txt: the setup arc of a_in is 5 ps over the block, and the hold arc of b_in is left out */
library (kedah_esh_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,11");
  }
  cell ("kedah_esh") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("a_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("65,70",\
 "60,65");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
 values("105,100",\
 "110,105");
        }
      }
    }
    pin("b_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("40,45",\
 "35,40");
        }
      }
    }
    pin("y_out") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("245,255",\
 "255,265");
        }
      }
    }
  }
}
