library (mbf_tile_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039151,0.0966,0.174,0.3294,0.6408,1.263,2.505673");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507315");
  }
  lu_table_template(template_13) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505673");
    index_2("0.0160991,0.108,0.18,0.3");
  }
  lu_table_template(template_14) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0160991,0.0234,0.039,0.18,0.3");
  }
  lu_table_template(template_15) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505673");
    index_2("0.0160991,0.039,0.18,0.3");
  }
  lu_table_template(template_16) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0160991,0.0234,0.039,0.0648,0.18,0.3");
  }
  cell ("mbf_tile") {
    area : 767299.968;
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
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0191;
      rise_capacitance : 0.019084;
      rise_capacitance_range (0.019084, 0.019084);
      fall_capacitance : 0.018457;
      fall_capacitance_range (0.018457, 0.018457);
      max_transition : 2.50567;
    }
    pin("clk_en") {
      direction : input;
      capacitance : 0.0036;
      rise_capacitance : 0.003595;
      rise_capacitance_range (0.003595, 0.003595);
      fall_capacitance : 0.003526;
      fall_capacitance_range (0.003526, 0.003526);
      max_transition : 2.50732;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("-0.98953,-0.49902,-0.50952,-0.5388,-0.56694,-0.61229,-0.67466,-0.76089,-0.89388",\
 "-0.47831,-0.4878,-0.4983,-0.52759,-0.55572,-0.60108,-0.66344,-0.74967,-0.88267",\
 "-0.46591,-0.47541,-0.4859,-0.51519,-0.54333,-0.58868,-0.65105,-0.73728,-0.87027",\
 "-0.43153,-0.44102,-0.45152,-0.48081,-0.50895,-0.5543,-0.61666,-0.7029,-0.83589",\
 "-0.39598,-0.40547,-0.41597,-0.44526,-0.4734,-0.51875,-0.58111,-0.66735,-0.80034",\
 "-0.34009,-0.34959,-0.36008,-0.38937,-0.41751,-0.46286,-0.52523,-0.61146,-0.74445",\
 "-0.26292,-0.27241,-0.28291,-0.3122,-0.34034,-0.38569,-0.44805,-0.53429,-0.66728",\
 "-0.15654,-0.16603,-0.17653,-0.20582,-0.23396,-0.27931,-0.34167,-0.42791,-0.5609",\
 "-0.01056,-0.02005,-0.03055,-0.05984,-0.08797,-0.13333,-0.19569,-0.28192,-0.41492");
        }
        fall_constraint(template_3) {
 values("-0.45123,-0.46028,-0.4703,-0.49824,-0.5279,-0.57168,-0.63137,-0.70905,-0.8175",\
 "-0.43995,-0.449,-0.45902,-0.48696,-0.51662,-0.5604,-0.62009,-0.69777,-0.80622",\
 "-0.42749,-0.43654,-0.44656,-0.4745,-0.50416,-0.54794,-0.60762,-0.68531,-0.79376",\
 "-0.39291,-0.40196,-0.41197,-0.43992,-0.46957,-0.51335,-0.57304,-0.65073,-0.75918",\
 "-0.3569,-0.36595,-0.37597,-0.40391,-0.43357,-0.47735,-0.53703,-0.61472,-0.72317",\
 "-0.30007,-0.30912,-0.31913,-0.34708,-0.37673,-0.42051,-0.4802,-0.55789,-0.66633",\
 "-0.22113,-0.23019,-0.2402,-0.26814,-0.2978,-0.34158,-0.40127,-0.47896,-0.5874",\
 "-0.11206,-0.12112,-0.13113,-0.15907,-0.18873,-0.23251,-0.2922,-0.36989,-0.47833",\
 "0.03871,0.02965,0.01964,-0.0083,-0.03796,-0.08174,-0.14143,-0.21912,-0.32756");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("0.59347,0.60396,0.61556,0.64792,0.67903,0.72915,0.79807,0.89336,1.0403",\
 "0.58333,0.59381,0.60542,0.63778,0.66888,0.71901,0.78792,0.88322,1.03016",\
 "0.57212,0.58261,0.59421,0.62658,0.65768,0.7078,0.77672,0.87201,1.01896",\
 "0.54104,0.55152,0.56313,0.59549,0.62659,0.67672,0.74563,0.84093,0.98787",\
 "0.50893,0.51942,0.53102,0.56339,0.59449,0.64461,0.71353,0.80883,0.95577",\
 "0.45849,0.46898,0.48058,0.51295,0.54405,0.59417,0.66309,0.75838,0.90532",\
 "0.38889,0.39938,0.41098,0.44335,0.47445,0.52457,0.59349,0.68878,0.83573",\
 "0.29299,0.30348,0.31508,0.34744,0.37855,0.42867,0.49759,0.59288,0.73982",\
 "0.16152,0.17201,0.18361,0.21598,0.24708,0.2972,0.36612,0.46142,0.60836");
        }
        fall_constraint(template_3) {
 values("0.57847,0.58847,0.59954,0.63042,0.6632,0.71157,0.77749,0.86335,0.98296",\
 "0.56823,0.57824,0.58931,0.62019,0.65297,0.70133,0.76726,0.85311,0.97272",\
 "0.55693,0.56693,0.578,0.60888,0.64166,0.69003,0.75595,0.84181,0.96142",\
 "0.52555,0.53555,0.54662,0.5775,0.61028,0.65865,0.72457,0.81043,0.93004",\
 "0.49276,0.50277,0.51383,0.54472,0.57749,0.62586,0.69179,0.77764,0.89725",\
 "0.44091,0.45091,0.46198,0.49286,0.52564,0.57401,0.63993,0.72579,0.8454",\
 "0.36869,0.3787,0.38977,0.42065,0.45343,0.5018,0.56772,0.65357,0.77319",\
 "0.26879,0.2788,0.28987,0.32075,0.35353,0.40189,0.46782,0.55367,0.67328",\
 "0.13021,0.14021,0.15128,0.18216,0.21494,0.26331,0.32923,0.41509,0.5347");
        }
      }
    }
    pin("sum_valid") {
      direction : output;
      capacitance : 0.0161;
      rise_capacitance : 0.016099;
      rise_capacitance_range (0.016099, 0.016099);
      fall_capacitance : 0.016099;
      fall_capacitance_range (0.016099, 0.016099);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_13) {
 values("2.10182,2.50832,2.82338,3.34933",\
 "2.15786,2.56437,2.87943,3.40538",\
 "2.19285,2.59936,2.91442,3.44037",\
 "2.24842,2.65493,2.96999,3.49593",\
 "2.32626,2.73277,3.04783,3.57378",\
 "2.43422,2.84073,3.15579,3.68174",\
 "2.58237,2.98887,3.30393,3.82988");
        }
        rise_transition(template_14) {
 values("0.1156,0.15799,0.25471,1.13289,1.88102");
        }
        cell_fall(template_15) {
 values("2.08556,2.17491,2.70028,3.14646",\
 "2.14161,2.23096,2.75633,3.20251",\
 "2.1766,2.26595,2.79132,3.2375",\
 "2.23216,2.32152,2.84688,3.29306",\
 "2.31001,2.39936,2.92473,3.37091",\
 "2.41796,2.50732,3.03268,3.47887",\
 "2.56611,2.65546,3.18083,3.62701");
        }
        fall_transition(template_16) {
 values("0.09694,0.13047,0.20869,0.33889,0.92301,1.53136");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_13) {
 values("2.10375,2.51026,2.82531,3.35126",\
 "2.15979,2.5663,2.88136,3.40731",\
 "2.19479,2.60129,2.91635,3.4423",\
 "2.25035,2.65686,2.97192,3.49787",\
 "2.3282,2.7347,3.04976,3.57571",\
 "2.43615,2.84266,3.15772,3.68367",\
 "2.5843,2.9908,3.30586,3.83181");
        }
        rise_transition(template_14) {
 values("0.11571,0.1581,0.25482,1.13301,1.88113");
        }
        cell_fall(template_15) {
 values("2.0877,2.17706,2.70242,3.14861",\
 "2.14375,2.2331,2.75847,3.20465",\
 "2.17874,2.26809,2.79346,3.23964",\
 "2.23431,2.32366,2.84903,3.29521",\
 "2.31215,2.40151,2.92687,3.37305",\
 "2.42011,2.50946,3.03483,3.48101",\
 "2.56825,2.65761,3.18298,3.62916");
        }
        fall_transition(template_16) {
 values("0.09703,0.13056,0.20878,0.33898,0.92311,1.53145");
        }
      }
    }
  }
}
