# revision 3.0 layout
