library (l2_slice_SS) {
  comment : "";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("2.2465,46.08");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("2.2465,46.08");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  cell ("l2_slice") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.4645;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("485.27,499");
        }
        cell_fall(template_3) {
 values("515.19,534.66");
        }
      }
    }
    pin("cl_req_ready") {
      direction : output;
      capacitance : 2.2465;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("756.65,776.85",\
 "765.14,785.34");
        }
        rise_transition(template_2) {
 values("19.73,40.25");
        }
        cell_fall(template_1) {
 values("750.6,769.06",\
 "758.05,777.52");
        }
        fall_transition(template_2) {
 values("16.79,31.56");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("885.92,1003.2",\
 "894.38,1011.66");
        }
        rise_transition(template_2) {
 values("19.73,40.25");
        }
        cell_fall(template_1) {
 values("878.6,969.06",\
 "887.05,977.52");
        }
        fall_transition(template_2) {
 values("16.79,31.56");
        }
      }
    }
  }
}
