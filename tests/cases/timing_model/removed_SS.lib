/* ----------------------------------------------------------------------------
   removed_SS.lib  good_SS.lib without the early arcs of apb_pready
   ---------------------------------------------------------------------------- */
library (vouzela_fw_SS) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (ways_through, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80,160,319.626");
    index_2("1.2443,5.76,46.08,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("1.2443,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("1.2443,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.626");
    index_2("0,5,10,20,40,80,160,319.881");
  }
  lu_table_template(template_17) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,316.827");
    index_2("0,5,10,20,40,80,160,319.876");
  }
  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,316.827");
    index_2("0.1936,5.76,46.08,92.16");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1936,1.44,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_20) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,316.827");
    index_2("0.1936,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_21) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1936,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  cell ("vouzela_fw") {
    area : 19283.056;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("m_axis_tready") {
      direction : input;
      capacitance : 0.7191;
      rise_capacitance : 0.719071;
      rise_capacitance_range (0.579386, 0.719071);
      fall_capacitance : 0.718946;
      fall_capacitance_range (0.573356, 0.718946);
      max_transition : 319.87622;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_17) {
 values("269.78,267.99,266.2,262.76,256.1,245.87,231.55,212.49",\
 "271.64,269.84,268.05,264.62,257.96,247.72,233.4,214.34",\
 "273.59,271.79,270,266.57,259.91,249.68,235.35,216.29",\
 "277.53,275.73,273.94,270.51,263.85,253.62,239.29,220.23",\
 "284.85,283.05,281.26,277.83,271.17,260.94,246.61,227.55",\
 "296.78,294.99,293.19,289.76,283.1,272.87,258.55,239.49",\
 "313.76,311.97,310.18,306.74,300.08,289.85,275.53,256.47",\
 "337.31,335.51,333.72,330.29,323.63,313.39,299.07,280.01");
        }
        fall_constraint(template_17) {
 values("245.85,244.28,242.71,239.27,232.5,221.54,207.07,188.8",\
 "247.7,246.13,244.56,241.12,234.35,223.39,208.92,190.65",\
 "249.65,248.08,246.51,243.08,236.3,225.34,210.87,192.6",\
 "253.59,252.02,250.45,247.02,240.24,229.28,214.81,196.54",\
 "260.91,259.34,257.77,254.34,247.56,236.6,222.13,203.86",\
 "272.85,271.28,269.71,266.27,259.5,248.54,234.07,215.8",\
 "289.83,288.26,286.69,283.25,276.48,265.52,251.05,232.78",\
 "313.37,311.8,310.23,306.8,300.02,289.06,274.59,256.32");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_17) {
 values("135.26,137.26,139.26,143.01,150.26,161.35,176.79,198.04",\
 "133.58,135.59,137.59,141.34,148.58,159.68,175.12,196.36",\
 "131.84,133.84,135.84,139.59,146.83,157.93,173.37,194.61",\
 "128.26,130.26,132.26,136.01,143.25,154.35,169.79,191.03",\
 "121.59,123.6,125.6,129.35,136.59,147.69,163.13,184.37",\
 "110.74,112.75,114.75,118.5,125.74,136.84,152.28,173.52",\
 "95.34,97.34,99.34,103.09,110.33,121.43,136.87,158.11",\
 "74.06,76.06,78.06,81.81,89.05,100.15,115.59,136.83");
        }
        fall_constraint(template_17) {
 values("138.21,139.93,141.66,145.47,152.96,165.37,181.65,202.71",\
 "136.53,138.26,139.98,143.79,151.28,163.7,179.97,201.03",\
 "134.79,136.51,138.23,142.04,149.53,161.95,178.22,199.28",\
 "131.21,132.93,134.66,138.46,145.95,158.37,174.64,195.7",\
 "124.54,126.27,127.99,131.8,139.29,151.71,167.98,189.04",\
 "113.69,115.42,117.14,120.95,128.44,140.86,157.13,178.19",\
 "98.29,100.01,101.73,105.54,113.03,125.45,141.72,162.78",\
 "77.01,78.73,80.45,84.26,91.75,104.17,120.44,141.5");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      capacitance : 0.6579;
      rise_capacitance : 0.657853;
      rise_capacitance_range (0.518168, 0.657853);
      fall_capacitance : 0.657728;
      fall_capacitance_range (0.512138, 0.657728);
      max_transition : 319.88120;
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("280.51,278.7,276.89,273.49,266.91,256.8,242.72,223.43",\
 "282.33,280.52,278.72,275.32,268.74,258.63,244.55,225.25",\
 "284.16,282.35,280.55,277.14,270.57,260.46,246.38,227.08",\
 "287.97,286.17,284.36,280.96,274.38,264.27,250.19,230.89",\
 "296.14,294.33,292.52,289.12,282.54,272.43,258.36,239.06",\
 "310.81,309,307.19,303.79,297.21,287.1,273.02,253.73",\
 "331.63,329.82,328.01,324.61,318.03,307.92,293.84,274.54",\
 "360.71,358.9,357.1,353.69,347.12,337,322.93,303.63");
        }
        fall_constraint(template_8) {
 values("312.14,310.58,309.02,305.58,298.76,287.37,272.33,252.85",\
 "313.97,312.41,310.85,307.4,300.59,289.19,274.16,254.68",\
 "315.8,314.24,312.68,309.23,302.42,291.02,275.99,256.51",\
 "319.61,318.05,316.49,313.04,306.23,294.83,279.8,260.32",\
 "327.77,326.22,324.66,321.21,314.4,303,287.97,268.49",\
 "342.44,340.89,339.32,335.88,329.06,317.67,302.64,283.16",\
 "363.26,361.7,360.14,356.7,349.88,338.48,323.45,303.97",\
 "392.35,390.79,389.23,385.78,378.97,367.57,352.54,333.06");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("218.61,220.61,222.61,226.36,233.63,244.81,260.38,281.78",\
 "216.96,218.96,220.96,224.71,231.98,243.16,258.73,280.14",\
 "215.31,217.31,219.3,223.06,230.33,241.51,257.08,278.48",\
 "211.86,213.86,215.86,219.61,226.88,238.06,253.63,275.03",\
 "204.47,206.47,208.47,212.22,219.49,230.67,246.24,267.64",\
 "191.19,193.19,195.19,198.94,206.21,217.39,232.96,254.36",\
 "172.38,174.38,176.38,180.13,187.4,198.58,214.15,235.55",\
 "146.09,148.09,150.09,153.85,161.11,172.29,187.87,209.27");
        }
        fall_constraint(template_8) {
 values("191.36,193.08,194.81,198.62,206.14,218.73,235.38,256.97",\
 "189.71,191.43,193.16,196.97,204.49,217.08,233.73,255.32",\
 "188.06,189.78,191.5,195.31,202.84,215.43,232.07,253.67",\
 "184.61,186.33,188.06,191.87,199.39,211.98,228.62,250.22",\
 "177.22,178.94,180.66,184.47,192,204.59,221.23,242.83",\
 "163.94,165.66,167.39,171.19,178.72,191.31,207.95,229.55",\
 "145.13,146.85,148.58,152.39,159.91,172.5,189.14,210.74",\
 "118.84,120.56,122.29,126.1,133.62,146.21,162.86,184.45");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      ways_through : "1 281.17865";
      capacitance : 0.1936;
      rise_capacitance : 0.193636;
      rise_capacitance_range (0.193636, 0.193636);
      fall_capacitance : 0.193636;
      fall_capacitance_range (0.193636, 0.193636);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_18) {
 values("569.63,589.37,720.29,869.59",\
 "584.02,603.75,734.67,883.98",\
 "595.44,615.17,746.1,895.4",\
 "611.66,631.39,762.32,911.62",\
 "634.06,653.79,784.72,934.02");
        }
        rise_transition(template_19) {
 values("8.29,16.61,26.76,47.93,90.86,352.04,700.93");
        }
        cell_fall(template_20) {
 values("567.86,576.63,599.29,684.27,797.12",\
 "582.25,591.01,613.67,698.66,811.51",\
 "593.67,602.43,625.09,710.08,822.93",\
 "609.89,618.65,641.31,726.3,839.15",\
 "632.29,641.05,663.71,748.7,861.55");
        }
        fall_transition(template_21) {
 values("8.92,14.8,37,67.44,129.66,255,506.58");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_18) {
 values("598.33,618.07,749,898.29",\
 "612.68,632.42,763.35,912.63",\
 "624.05,643.79,774.72,924",\
 "640.22,659.96,790.89,940.17",\
 "662.64,682.38,813.31,962.59");
        }
        rise_transition(template_19) {
 values("8.37,16.67,26.85,48,90.95,352.11,701.02");
        }
        cell_fall(template_20) {
 values("596.46,605.23,627.9,712.89,825.74",\
 "610.81,619.58,642.25,727.24,840.09",\
 "622.17,630.94,653.61,738.6,851.46",\
 "638.35,647.12,669.79,754.78,867.63",\
 "660.77,669.54,692.21,777.2,890.05");
        }
        fall_transition(template_21) {
 values("8.98,14.86,37.05,67.49,129.71,255.05,506.63");
        }
      }
    }
    pin("apb_pready") {
      direction : output;
      ways_through : "1 132.23822";
      capacitance : 1.2443;
      rise_capacitance : 1.244328;
      rise_capacitance_range (1.244328, 1.244328);
      fall_capacitance : 1.244328;
      fall_capacitance_range (1.244328, 1.244328);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("627.5,643.64,776.3,927.42",\
 "656.36,672.49,805.16,956.28",\
 "676.18,692.32,824.98,976.1",\
 "703.88,720.02,852.68,1003.8");
        }
        rise_transition(template_3) {
 values("15.99,27.48,48.61,92.22,180.28,356.96,710.68");
        }
        cell_fall(template_2) {
 values("621.59,635.15,736.04,850.38",\
 "650.45,664.01,764.9,879.24",\
 "670.28,683.84,784.72,899.07",\
 "697.98,711.54,812.42,926.77");
        }
        fall_transition(template_4) {
 values("14.17,37.68,68.86,132.45,260.62,517.88");
        }
      }
    }
  }
}
