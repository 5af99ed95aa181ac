group,x_um,y_um,vt,cells
spare_0,11.41,11.19,R,14
spare_1,11.41,29.01,L,14
spare_2,11.39,46.92,L,14
spare_3,10.51,64.63,R,14
spare_4,10.60,82.35,R,14
spare_5,10.54,100.27,R,14
spare_6,10.57,118.12,R,14
spare_7,10.60,135.94,R,14
spare_8,30.41,11.11,R,14
spare_9,30.42,29.01,L,14
spare_10,30.33,46.75,L,14
spare_11,33.71,64.57,R,14
spare_12,33.71,82.39,R,14
spare_13,33.71,100.21,R,14
spare_14,33.76,118.07,R,14
spare_15,33.71,135.85,R,14
spare_16,49.43,11.19,R,14
spare_17,49.43,29.01,L,14
spare_18,49.39,46.77,L,14
spare_19,49.23,58.24,R,14
spare_20,41.05,82.48,R,14
spare_21,41.05,100.31,R,14
spare_22,41.05,118.12,R,14
spare_23,41.05,135.94,R,14
spare_24,68.44,11.19,R,14
spare_25,68.44,29.01,L,14
spare_26,68.42,46.86,L,14
spare_27,68.31,58.01,R,14
spare_28,80.86,82.33,R,14
spare_29,80.95,100.29,R,14
spare_30,80.85,118.03,R,14
spare_31,80.85,135.85,R,14
spare_32,87.33,11.17,R,14
spare_33,87.45,29.01,L,14
spare_34,87.38,46.83,L,14
spare_35,87.45,64.65,R,14
spare_36,87.45,82.47,R,14
spare_37,87.44,100.34,R,14
spare_38,87.45,118.11,R,14
spare_39,87.45,135.93,R,14
spare_40,106.40,11.01,R,14
spare_41,106.45,29.01,R,14
spare_42,106.45,46.75,R,14
spare_43,111.31,64.57,R,14
spare_44,111.31,82.39,R,14
spare_45,111.31,100.21,R,14
spare_46,111.31,118.03,R,14
spare_47,111.31,135.85,R,14
spare_48,125.50,11.15,R,14
spare_49,125.47,28.97,R,14
spare_50,125.46,46.75,R,14
spare_51,120.77,64.63,R,14
spare_52,120.77,82.45,R,14
spare_53,120.77,100.27,R,14
spare_54,120.77,118.09,R,14
spare_55,120.77,135.91,R,14
spare_56,144.50,11.13,R,14
spare_57,144.47,29.01,R,14
spare_58,144.54,46.83,R,14
spare_59,144.47,64.65,R,14
spare_60,144.47,82.47,R,14
spare_61,144.47,100.29,R,14
spare_62,144.47,118.11,R,14
spare_63,144.47,135.93,R,14
spare_64,163.56,10.97,R,14
spare_65,163.53,28.70,R,14
spare_66,163.47,46.92,R,14
spare_67,163.50,58.18,R,14
spare_68,151.23,82.45,R,14
spare_69,151.23,100.27,R,14
spare_70,151.23,118.09,R,14
spare_71,151.23,135.91,R,14
spare_72,182.52,11.09,R,14
spare_73,182.55,29.10,R,14
spare_74,182.54,46.86,R,14
spare_75,182.53,58.19,R,14
spare_76,191.04,82.33,R,14
spare_77,191.02,100.23,R,14
spare_78,191.02,118.05,R,14
spare_79,191.02,135.87,R,14
spare_80,201.48,11.20,R,14
spare_81,201.73,29.08,R,14
spare_82,201.50,46.90,R,14
spare_83,198.37,64.63,R,14
spare_84,198.37,82.58,R,14
spare_85,198.37,100.29,R,14
spare_86,198.37,118.09,R,14
spare_87,198.37,135.91,R,14
spare_88,220.54,11.32,R,14
spare_89,220.50,29.01,R,14
spare_90,220.51,47.02,R,14
spare_91,221.65,64.82,R,14
spare_92,221.52,82.39,R,14
spare_93,221.48,100.11,R,14
spare_94,221.53,118.07,R,14
spare_95,221.48,135.87,R,14
